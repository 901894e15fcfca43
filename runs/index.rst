====
Runs
====

One row per run that decided something. Slack is setup at the slow corner in ``func`` with 5% OCV and the
uncertainty; figures before clock tree synthesis use ideal clocks. Area is the standard-cell area, macros aside.
``signoff.csv`` is generated: the sign-off command wrote it (``--record``) in run 020's ``make signoff``.

Two reports for the hand-off are generated from the latest layout and written again for each release:
`Gray pointer buses of run 020 <gray_bus_report.rst>`_ (``make gray-report``) and `NAK turnaround and replay start
of run 020 <latency_report.rst>`_ (``make latency-report``).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `001 <001_first_synthesis.rst>`_
     - c10bd91
     - synthesis
     - -274 (estimate)
     - -114.8 (estimate)
     - not timed
     - n/a
     - n/a
     - 14,805
   * - `002 <002_upper_tier_bank_registers.rst>`_
     - RTL c10bd91, flow 45e894f
     - global route
     - -362 (no repair)
     - not recorded
     - not timed
     - 0
     - 3,736 before the fix (trial)
     - not recorded
   * - `003 <003_setup_repair_and_trial_route.rst>`_
     - RTL c10bd91, flow 45e894f
     - trial detailed route, ideal clocks
     - -291.6
     - -17.76
     - -5.8 (ideal)
     - 0
     - 2
     - not recorded
   * - `004 <004_depth_fixes_and_reset_fanout.rst>`_
     - RTL 1429267, synthesis fd5e1c6, SDC of this run's commit
     - placement, global route
     - +15.0
     - 0
     - not timed (ideal clocks)
     - 0
     - not routed
     - 19,421
   * - `005 <005_first_full_pass.rst>`_
     - RTL 1429267, flow 1ecc7e4
     - detailed route, GDS, whole sign-off
     - -3.6 (router's extraction)
     - -0.006
     - -3.2 (fast)
     - 0
     - 0
     - see record
   * - `006 <006_port_buffers_scan_clock_eco.rst>`_
     - RTL 1429267, flow f3e935b
     - detailed route, ECO, GDS, whole sign-off
     - 0.0 (router's extraction)
     - 0
     - 0.0 (fast)
     - 0
     - 0
     - see record
   * - `007 <007_held_net_slew_eco.rst>`_
     - RTL 1429267, flow a4b7349 (functional ECO on run 006's routed layout), whole sign-off at 120e1bd
     - ECO, GDS, whole sign-off (FAIL on clocks and ir, both in pending)
     - +10.7 (sign-off, SS)
     - 0
     - +1.9 (sign-off, shift FF)
     - 0
     - 0
     - see record
   * - `008 <008_drain_missing_through_the_flow.rst>`_
     - RTL b0b2588, flow f8f440f
     - whole flow to GDS; sign-off in groups (FAIL on ir, in pending)
     - +1.5 (sign-off, SS)
     - 0
     - -5.4 (sign-off, shift SS; pending)
     - 0
     - 0
     - 21,423
   * - `009 <009_row_end_straps_and_shift_eco.rst>`_
     - RTL b0b2588, flow 2b653c9 (run 008's placement and trees); whole make signoff of 9851138 on run 008's layout
     - grid stage, route, ECO, GDS; sign-off in groups (FAIL on shift FF hold, in pending); the whole run stopped
       by the memory limit
     - +14.3 (sign-off, SS)
     - 0
     - -0.8 (sign-off, shift FF; pending)
     - 0
     - 0
     - 20,777
   * - `010 <010_defect_fixes_through_the_flow.rst>`_
     - RTL 793e548, flow b43ee2f
     - GDS and views; sign-off in groups
     - +17.2 (sign-off, SS)
     - 0
     - +0.8 (sign-off, shift FF)
     - 0
     - 0 (router and sign-off's routing check); sign-off drc not finished
     - 22,406
   * - `011 <011_port_buffers_held.rst>`_
     - RTL 793e548, flow 2162e90
     - GDS and views; whole sign-off stopped in its timing audit
     - +9.7 (sign-off, SS)
     - 0
     - +3.1 (sign-off, FF)
     - 0
     - 0 (router); sign-off drc passes on 227 windows, routing check not reported
     - not recorded
   * - `012 <012_session_rules.rst>`_
     - RTL 7b516b7, flow f220cd8
     - GDS and views; whole sign-off: SIGNOFF OPEN (clock-pin slew at TT)
     - +8.7 (sign-off, SS)
     - 0
     - +3.1 (sign-off, shift FF)
     - 0
     - 0 (router, sign-off's routing and drc)
     - 22,563
   * - `013 <013_clock_pin_slew.rst>`_
     - RTL 7b516b7, run 012's routed database, flow 7f7d57c; whole sign-off at 7cfa449
     - clock-pin slew stage, ECO, GDS and views; whole sign-off: SIGNOFF PASS
     - +9.3 (sign-off, SS)
     - 0
     - +3.1 (sign-off, shift FF)
     - 0
     - 0 (router, sign-off's routing and drc)
     - 22,563
   * - `014 <014_clock_trunk_routed.rst>`_
     - RTL 7b516b7, run 012's placed database, trial ``flow/trials/clock_trunk.tcl`` at 8362fca (attempts 11 and 12)
     - GDS of a tree trial, own clock check; not delivered
     - met (flow's own figures)
     - 0 (flow's own figures)
     - met (flow's own figures)
     - not read
     - 0 (router)
     - 22,440 (attempt 12)
   * - `015 <015_shared_trunk_routed.rst>`_
     - RTL 7b516b7, run 012's placed database, trial ``flow/trials/clock_trunk.tcl`` at dc84d9b (attempt 13)
     - GDS and views of a tree trial, sign-off's parasitics check, own clock check; not delivered
     - -71.7 (flow's own figures)
     - -3.4 (flow's own figures)
     - met (flow's own figures)
     - not read
     - 0 (router)
     - 22,331
   * - `016 <016_core_clock_lines.rst>`_
     - RTL 7b516b7, run 012's placed database, flow 129caa7
     - GDS and views, sign-off's parasitics check, own clock check; no whole sign-off
     - met (flow's own figures)
     - 0 (flow's own figures)
     - met (flow's own figures)
     - not read
     - 0 (router)
     - 22,851
   * - `017 <017_input_buffers_at_pins.rst>`_
     - RTL 7b516b7, run 016's routed layout, flow d86a319
     - GDS and views, whole ``make signoff``: SIGNOFF PASS, one own bad case failed
     - +7.9
     - 0
     - +2.8 (shift, SS)
     - not read
     - 0
     - 22,516 (sign-off's figure)
   * - `018 <018_life_mark.rst>`_
     - RTL 606d503, flow e64670e, whole ``make signoff`` at 202abc1
     - GDS and views, whole ``make signoff``: SIGNOFF PASS, two own checks failed (Gray-bus spread, latency report)
     - +8.9
     - 0
     - +0.1
     - not read
     - 0
     - 22,640 (sign-off's figure)
   * - `019 <019_gray_bus_spread.rst>`_
     - RTL 606d503, flow 8a033fe, whole ``make signoff`` at 089f240
     - GDS and views, whole ``make signoff``: exit 0, SIGNOFF PASS and every own check (a first run at 8a033fe
       failed on ``rebuilt``, the views having been committed after it started)
     - +8.9
     - 0
     - +0.1
     - not read
     - 0
     - 22,640 (sign-off's figure)
   * - `020 <020_life_mark_every_life.rst>`_
     - RTL f9652f6, flow 8a033fe, whole ``make signoff`` at 752e8ee
     - GDS and views, whole ``make signoff``: exit 2, SIGNOFF PASS; two own checks fail at SS, core_clk skew
       60.6 ps (limit 60) and the view check (34 slacks of the ``rx_clk[7]`` domain 5.24 to 6.09 ps worse through
       the model, 5 allowed)
     - +8.8
     - 0
     - +4.3
     - not read
     - 0
     - 22,922 (sign-off's figure)

Hold cells by class
-------------------

Hold cells of each final layout, counted by ``make hold-cells`` on its final DEF. A cell counts for SRAM inputs
when its fan-out reaches a macro pin, for RX inputs when it is fed from ``rx_data``, and for shift mode when every
end it pads is a scan input or ``scan_out`` or it starts at ``scan_in``. Paths fed from both clock domains, such as
the elastic buffer's word read, count as other (about 800 in run 008).

.. list-table::
   :header-rows: 1

   * - Run
     - Hold cells
     - SRAM inputs
     - RX inputs
     - Shift mode
     - Other
   * - 008
     - 16,840
     - 3,897 (reorder bank 6: 1,257)
     - 2,165
     - 7,152
     - 3,626
   * - 009
     - 8,925
     - 2,497 (reorder bank 6: 1,096)
     - 1,824
     - 2,945
     - 1,659
   * - 010
     - 20,528
     - 7,004 (reorder bank 2: 1,794)
     - 2,346
     - 7,022
     - 4,156 (3,646 ending in the transmit striper)
   * - 011
     - 19,728
     - 5,609
     - 2,441
     - 7,467
     - 4,211
   * - 013
     - 20,610
     - 6,226 (reorder bank 7: 1,214)
     - 2,344
     - 7,509
     - 4,531 (3,672 ending in the transmit striper)
   * - 017
     - 14,045
     - 4,361
     - 2,790
     - 4,919
     - 1,975
   * - 019
     - 9,695
     - 4,373 (reorder bank 2: 657)
     - 2,087
     - 1,964
     - 1,271
   * - 020
     - 13,645
     - 3,871
     - 3,445
     - 4,754
     - 1,575
