=====================================
Run 001: first synthesis and LANES
=====================================

Synthesis of the full RTL at commit c10bd91, slow corner, LVT, RVT and SLVT mixed, registers kept by name
(``make synth``, ``make synth-units`` and the same script at each ``LANES``). Cell counts include the 24 macros.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Worst slack, synthesis estimate (ps)
   * - 4
     - 74,111
     - 24,944
     - -157
   * - 5
     - 93,742
     - 27,216
     - -325
   * - 6
     - 94,939
     - 29,431
     - -455
   * - 7
     - 116,543
     - 31,668
     - -232
   * - 8
     - 93,060
     - 32,001
     - -274

At 5 to 7 lanes the lane and bank selects are real modulo logic and crossbars, so the count does not fall with the
lane count. At 8 they reduce to wiring.

Cells by unit at ``LANES`` = 8, from the run that keeps the unit borders (94,870 in all, about 1,800 more than the
flat netlist):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan estimate
   * - window_manager
     - 39,005
     - 30,000
   * - tx_striper with eight tx_lane
     - 24,601
     - 12,000
   * - rx_lane, eight copies
     - 13,438
     - 16,000
   * - reorder_buffer
     - 7,744
     - 10,000
   * - csr_apb
     - 5,993
     - 4,000
   * - retry_buffer
     - 4,030
     - 6,000

Choice of LANES
---------------

The plan's rule takes the ``LANES`` whose count comes nearest to the 80,000 estimate, which is 4 (74,111). That
halves the throughput. The requirements plan eight wavelengths, accept fewer, and let the sizing parameter go
lower only when the level does not fit the machine (about 110,000 synthesized cells in one level on ASAP7). At 8
lanes the level has 93,060 cells, which fits and stays within the locked limit of 160,000. We keep
``LANES`` = 8 and take the measured 93,060 as the planned size of the level, as the design review's answer to R12
allows ("the planned size is corrected"). The SLVT share is 6.0% (limit 28%).

The window manager and the striper are above their estimates. In the striper most of it is the 16-flit link-in
buffer and the two-flit DATA queue per lane. In the window manager the eight flag banks are 43% of the unit.

The worst paths of the estimate run from the receive lanes' flit registers into the CONTROL build's loss-block
register, and through the link control into the sender. These are judged at placement (later runs).
