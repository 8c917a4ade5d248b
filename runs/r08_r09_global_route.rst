r08 and r09: global route beside the capture columns
====================================================

Both runs went through make from synthesis to global route with the chains
starting on ``core_clk``, the core tree balanced after the builder and a hold
stage against ``shift``. Neither reached detailed routing.

r08 (commit 8f37614) removed the rows of the 20 um strips between the columns
and the die edge, where 102 cells had taken the only upright routing past the
memories in r07. Overflow rose from 1,147 to 2,738 tracks, 2,391 of them in
grid cells of zero capacity over the west column's memories. The nets there
joined the lane channels to the south band and to each other across a memory,
and they included tie nets of the MX memories, whose ties stood at the
memory's origin, across the memory from the pins they drive.

r09 (commit 594653d) fenced each lane channel as an exclusive region for its
memories' pin registers, pin gates and ties, and placed ties by their pins. The
pin registers then spread along the 784 um channel and their read data ran to
the spine from its far end. Wire length grew from 7.66 m to 9.44 m and global
route overflowed by 15,757 tracks in both columns. The fence was taken out
again; the tie placement stays.

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk after balancing (ns)
     - Setup WNS / TNS after the tree (ns)
     - Shift hold after its stage (ns)
     - Wire length (m)
     - Overflow (M2 / M3 / M4 / M5)
   * - r07
     - 0.47 to 2.97, not balanced
     - 0.00 / 0.00
     - -1.34 (not repaired)
     - not recorded
     - 1,147 (388 / 308 / 339 / 112)
   * - r08
     - 2.50 to 3.07
     - -0.38 / -22.41
     - +0.01
     - 7.66
     - 2,738 (941 / 689 / 868 / 240)
   * - r09
     - 2.06 to 2.62
     - -0.13 / -0.73
     - +0.03
     - 9.44
     - 15,757 (5,515 / 3,996 / 4,586 / 1,660)

Timing is the slow corner in ``func`` with placement parasitics. In r08 the
core tree still placed a buffer every 100 um, and the ``comb_update`` gated
tree was twelve levels deep; r09 used 250 um. In r09 timing-driven placement
ran its passes at overflow 0.5 and 0.3, since the default points stopped with
RSZ-2008 once the channels were fenced.

Lines from the r09 global route::

    Metal2          299172        178562           59.69%             1 /  4 / 5515
    Metal3          527727        322424           61.10%             6 /  1 / 3996
    Metal4          745142        230471           30.93%             2 /  4 / 4586
    Metal5          903127        259520           28.74%             5 /  1 / 1660
    Total          2475168        990977           40.04%            14 / 10 / 15757

In r08 the hold and global-route stages ran from a script outside make, with
the commands of commit 8f37614, on the tree stage's saved database.

Not run: detailed routing, extraction and every sign-off check that needs a
routed database.
