r01: first synthesis and the number of butterfly units
======================================================

We synthesised the whole RTL flat with Yosys at both settings of
``BUTTERFLIES`` to choose the one nearest the 31,000-cell estimate.

.. list-table::
   :header-rows: 1

   * - Recipe
     - BUTTERFLIES
     - Cells
     - Area (mm2)
   * - ``synth``, plain ``abc`` to the slow library
     - 1
     - 58,818
     - 0.89
   * - ``synth``, plain ``abc`` to the slow library
     - 2
     - 66,519
     - 0.99
   * - flow recipe (Booth, Kogge-Stone adders, area ABC script, per module)
     - 1
     - 85,458 (5,658 buffers)
     - 1.057
   * - Booth, Han-Carlson adders, ``abc -D 8000``
     - 1
     - 52,377
     - 0.837

``BUTTERFLIES = 1`` is nearest the estimate and stays, with 48,502 occasion
cycles in the bench's workload run against the 60,000 allowed. Both counts sit
well above 31,000. The largest units at ``BUTTERFLIES = 1`` with the plain
recipe are the comb update (16,000 cells), the four derotators (15,500), the
FFT engine (11,100) and the delay profile (5,700). Flip-flops alone number
7,132 and take 0.35 mm2 before scan, against the plan's 5,250.

The flow recipe's ABC script buffers and upsizes for speed and gave 1.6 times
the cells of the plain recipe. The last row, a delay-targeted ABC run with
Han-Carlson adders, is the recipe we take into the next placement; its timing
was not yet placed when this was written.

The locked size limit (62,000 cells, so 93,000 synthesised) is met by every
recipe. The 31,000-cell estimate of the requirements is not, and the outline
is therefore set again from synthesis for 53% utilisation over the L.
