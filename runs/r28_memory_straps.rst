r28: memory straps clear of the pin edges
=========================================

r28 is ``make flow`` of commit a673445 from an empty build folder. a673445
moves the Metal5 strap nearest each memory's pin edge from 4 um to 15 um
inside it (r27), which changes the grid and, through it, the placement: 1,851
tie cells after splitting against 1,818 on r26, and a new tree.

Tree and global route
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r26
     - r28
   * - core_clk registers after balancing (ns)
     - 2.073 to 2.657
     - 2.032 to 2.539
   * - memory clock pins (ns)
     - 2.136 to 2.397
     - 1.989 to 2.309
   * - core_clk skew at the tree stage (ns)
     - 0.584
     - 0.550
   * - setup WNS and TNS after repair at global route (ns)
     - 0.00, 0
     - -0.09, -0.35
   * - hold WNS at global route (ns)
     - +0.02
     - +0.01
   * - cells at global route, buffers and ties aside
     - 80,768
     - 80,828

The worst setup paths at global route are the comb update's again. In a
separate session that routed r28's global-route database once more and timed
``func`` on its parasitics (worst -0.18 ns, TNS -0.48 ns), 29 of the paths
with less than 0.2 ns of slack start and end in ``u_comb_update`` (worst
-0.179 ns), 18 run from a memory into ``u_mem_access`` (worst +0.135 ns) and
2 from ``u_comb_update`` into ``u_freq_loop`` (+0.069 ns).

Shift hold stage
----------------

The shift hold stage at global route read the guides from a file, which gives
the timer no wire parasitics (GRT-0008). It saw 674 hold misses in ``shift``,
the worst -0.777 ns at ``A_DIN[34]`` of lane 1's lower memory, and its repair
ran for over an hour on one thread. Timed on placement estimates in a session
of its own, the same pin had +0.296 ns of hold slack at the fast corner and
+0.616 ns at the slow one, in both modes. The stage repaired misses that are
not there, and its delay cells go on the memory pins in the channel mouths,
where r27's markers lay. r26's stage saw -0.673 ns on 562 endpoints the same way.

The stage now routes the block again with the global route stage's layer
settings before it times. Run so on r28's global-route database it saw 19
misses, the worst -0.186 ns at ``scan_out[0]``, TNS -0.19 ns, and repaired
them with 14 hold buffers to +0.03 ns in 11 minutes. r26's stage had added
455 cells in 29 minutes and left -0.31 ns at ``scan_out[4]``. Its congestion
check was seen to fail on a route with every layer 97% reserved. r28's build
was restarted from this stage with the change.

Not run
-------

r28 has not reached the ECO rounds, so it has no routed skew, no timing after
routing and no sign-off run.
