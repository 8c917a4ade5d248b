r06: outline set from synthesis
===============================

Two changes followed r02 and r03. A delay-targeted ABC run with Han-Carlson
adders (r01's cheapest recipe, 0.837 mm2) left a 17-bit product 3.83 ns short
after placement and 3.10 ns after repair:

::

   Endpoint: u_comb_update.u_complex_conj_multiply.k1[32]
   slack (VIOLATED) -3.10

So the area script with upsizing stays, and the outline follows its area. The
spine is 300 um wider and the south band 90 um taller, with the notch, the
macro arrangement, the orientations and the halos unchanged. Cells after the
scan swap take 1.093 mm2 and the macros 1.502 mm2, which is 53.0% of the new L.
Tie cells were split after global placement into one per eight loads (1,822
instead of 9,607).

.. list-table::
   :header-rows: 1

   * - Figure
     - r03 (planned outline)
     - r06
   * - Box and notch (um)
     - 2,250 x 2,050, 800 x 700
     - 2,550 x 2,140, 800 x 700
   * - L area (mm2)
     - 4.053
     - 4.897
   * - Start utilisation over the L / box
     - 67.2% / 59.0%
     - 54.6% / 49.0%
   * - func slow setup WNS / TNS at global placement (ns)
     - -0.080 / -0.172
     - -0.262 / -2.273
   * - func slow hold WNS at global placement (ns)
     - -0.235
     - -0.399
   * - floorplan check at the start
     - utilisation failed
     - 30 passed, 0 failed

The figures of r06 come from the CI run of commit 4e7489a (``make ci-flow`` in
a fresh clone, then ``signoff run --early`` with constrained, exceptions and
sdc passing). Setup at placement stays within 5% of the period. The core grid
has no Metal5 straps yet: pdngen stops with PDN-0179 in the gaps between the
macros for every offset and spacing tried.
