r28b: release 1.0 from an empty build folder
=============================================

r28b is ``make signoff`` on a clean clone of commit a85ab7c with an empty
build folder, on a separate machine of this kind with no other load apart
from a one-minute bench run near its start. It ran the flow from synthesis
to GDS, the views, sign-off and the project's own checks in one go and
exited 0 after 9,690 s::

   PASS  rebuilt      6 of 6 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS grenadine_ftr: 30 passed; not applicable: lock, frozen, levels, faults

``lock`` was not applicable only because that clone had no locked limits
beside it. The comparison with the locked limits is r28s's and r28r's.

Agreement with r28
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - r28 and r28s
     - r28b
   * - Detailed route markers per pass
     - 25,974 / 8,401 / 7,655 / 204 / 8 / 0
     - the same
   * - Antenna rounds (nets)
     - 182, 9, 1
     - the same
   * - Extracted route before the ``func`` ECO
     - -1.65 ns (TNS -19.24 ns)
     - the same
   * - Sign-off setup (recorded) and hold
     - 0 and +0.049315 ns
     - the same
   * - Power, cells at synthesis
     - 41.542 mW, 85,456
     - the same
   * - core_clk insertion and skew (project script)
     - 1.865 to 2.541 ns, 0.676 ns
     - the same

The project's own checks all passed on r28b's layout: four-state, scan
shift, clock trees, Gray buses, GDS and bench figures.

Build time
----------

.. list-table::
   :header-rows: 1

   * - Part
     - Seconds
   * - Flow stages, synthesis to GDS
     - 6,585
   * - of which detailed route with antenna rounds
     - 2,248
   * - of which the ``func`` ECO round
     - 893
   * - Sign-off's DRC
     - 2,634
   * - Whole ``make signoff``
     - 9,690

About 2.7 hours for the whole ``make signoff`` alone, against about 4.9
hours for r28 and r28s beside other runs. That closes the open item on
build time.

Not checked here
----------------

- The files of r28b were not compared with r28's file by file. The
  agreement above is of the reported figures.
