Port buffers held through the repairs
=====================================

Run 011 takes run 010's netlist (RTL 793e548, synthesis unchanged) through the layout again from placement, with
one change to the flow, and it is the first layout since run 007 on which ``make signoff`` ran whole.

Cause and fix
-------------

Sign-off's electrical check failed run 010 on ``core_rst_n``, whose pclk synchronizer's first stage sat on the
port net beside a repair buffer. Reading run 010's stage databases showed where it came from. After placement the
port net still met one buffer (``load_slew28121``, the name that the placement repair had given it), which drove
both synchronizers' first stages and a further buffer. The tree stage's repair then took that buffer out, and the
port net met the pclk synchronizer and the next buffer directly.

The placement stage now sets every data port's net and its buffer dont_touch right after ``buffer_ports``
(``flow/port_buffers.tcl``), so that no later repair can size, remove or bypass it. Clock ports and the held
inputs keep the buffers of their own trees. Every stage from placement to finish ends with a check that each data
port meets exactly one buffer, held dont_touch, and fails the stage otherwise. On run 010's final database the
check refused the port that sign-off had found::

    port buffers after final: 1087 of 1105 data ports fail:
      core_rst_n meets 2 cell pins: load_slew34221/A (BUFx3_ASAP7_75t_SL), u_csr_apb.u_core_reset_in_pclk.stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_R)

(the other 1,086 had no dont_touch yet, since run 010's flow did not set it). In run 011 every stage printed
``each of 1087 data ports meets one buffer; 18 inputs unread``.

Layout
------

=========================================  =====================  =====================
stage                                      run 010                run 011
=========================================  =====================  =====================
setup after placement, SS                  +20.1 ps               +15.5 ps
hold cells of the tree stage               9,085 (cap)            9,067 (cap)
setup after the tree stage, SS             met                    -8.4 ps, 3 ends
setup after repair on global routes, SS    -29.7 ps, 6 ends       -29.9 ps, 61 ends
detailed route markers                     0                      0
ECO cells, shift then func                 350 and 21             488 and 22
ends missed after the ECO, SS and FF       0                      0
=========================================  =====================  =====================

Placement to the routed ECO took about 22 minutes at eight threads, finish, GDS and views 9 more.

Sign-off
--------

``make signoff`` ran on commit 6d47cd0 with ``build/`` in ``/var/cache/ogma-merge``, ``-j 6``, next to layout
trials and simulator builds at up to eight threads. Its first start stopped at once on ``rebuilt``, since the
committed views were still run 010's; they were committed from this layout and the run started again.

- lock, rebuilt (6 of 6), size, structure, design (14 of 14), bench (25 of 25), equiv, coverage, crossings, lvs,
  placement, grid, rtl, drc (227 of the die's 1,134 windows), mutants, power, electrical (13 of 13: every port
  meets a buffer), parasitics, slack (42 of 42) and corners: pass.
- The bench's twelve runs took 44 s in all, over the 40 s that the requirements set; sign-off notes it.
- mutants: 3 of 30 in the whole draw and 2 of 20 in control logic survived (the bars are 85% and 70%), in
  ``wm_link_control`` (a read address bit of ``held_q`` and bit 3 of the incarnation compare), ``wm_drain``
  (``drain_ptr[1]`` in the block test), ``wm_replay_picker`` (the ``PICK_CHECK`` state test of ``cand_lane_q``)
  and ``csr_apb`` (a counter's clock gate always enabled). The stall and corners runs now catch the two in
  ``wm_link_control``; the other three change nothing that is read (``tb/README.rst``).
- gatesim: 22 of 24. The ``latency`` run from the all-ones start fails on the synthesized and the final netlist
  alike, while its three random starts pass::

      fail synth/test=latency: fails from ones: BENCH FAIL: no REPLAY of 0 after the far end's NAK (test latency,
      seed 1, time 3885.019 ns, cycle 5827)

  Later in that run the replay start reads 20 cycles against 18. The run starts every bit of the design and of the
  testbench from one, and whether the design or the testbench's far end depends on its power-up state is not
  known yet. The row is in pending.
- slack, worst end of each mode and corner (run 010 in brackets):

  ===========  =====================  =====================
  mode/corner  setup (ns)             hold (ns)
  ===========  =====================  =====================
  func SS      +0.0097 (+0.0172)      +0.0175 (+0.0237)
  func TT      +0.1029                +0.0112
  func FF      +0.1491 (+0.1552)      +0.0031 (+0.0038)
  shift SS     +0.2069 (+0.2248)      +0.0174 (+0.0154)
  shift TT     +0.3177                +0.0107
  shift FF     +0.3809 (+0.4073)      +0.0031 (+0.0008)
  ===========  =====================  =====================

  The worst slew at SS is 0.308 ns against 0.320, on an SE pin of the reorder buffer's lane 0.

The run was stopped after 4 h 45 min, in the timing group's audit of functional mode at SS, 221 of about 1,077
ports in. The audit of shift mode at SS had taken 70 minutes. Clocks, sdc, constrained, exceptions, routing,
macros, ir at VSS (VDD: 1.69% drop), goals, record and levels had not reported, so this layout has no sign-off
verdict.

Own checks ran beside it, outside ``make signoff``, on sign-off's extraction (``build/signoff-full/parasitics``):

- SLVT 13.76% of 141,856 standard cells (synthesized netlist 8.55%), Gray buses at SS and FF at most 240.0 ps and 75.9 ps
  of spread, equivalence of the final netlist with the RTL (eqcheck, exit 0), hold cells (below), the latency
  report (16 seeds, NAK turnaround at most 11 cycles, replay start at most 13) and every bad case: pass.
- Scan shift through all 25 chains of the final netlist (1,988 shift cycles): pass.
- The own latency check fails the same way as sign-off's gatesim run: its netlist run (seed 1, registers started
  from the simulator's fixed start values) prints ``no REPLAY of 0 after the far
  end's NAK`` and a replay start of 20 cycles, while the RTL run passes.
- Clock trees: every rx_clk and pclk tree passes. core_clk misses at SS with 461.3 ps of insertion and 95.4 ps of
  skew (run 010: 485.5 and 146.0 ps) and meets both limits at FF (313.0 and 56.8 ps). The latest pin is a register
  of lane 5's ``last_half`` that placement put 60 to 80 um from the rest of its leaf net.
- Views: psel and penable hold read 20.7, 14.6 and 11.0 ps worse through the SS, TT and FF models than flat, as in
  run 010.
- Clock-pin slew at TT, read in OpenROAD on the views' TT extraction: six pins over 60 ps (four SRAM clock pins at
  68.3 to 97.9 ps and two lane 5 registers at 71.9 and 76.6 ps). ``flow/trials/clock_pin_slew.rst`` gives the
  causes and the trials.

Hold cells of the final layout (``make hold-cells``): 19,728, with 5,609 at SRAM inputs, 2,441 at RX inputs, 7,467
in shift mode and 4,211 other (run 010: 20,528).

What was not run
----------------

- Sign-off's clocks, sdc, constrained, exceptions, routing, macros, ir at VSS, goals, record and levels had not
  reported when the run was stopped. Its mutant check ran on the bench before the stall and corners checks that
  now catch two of its survivors.
- The own routing rule check (32 GB) was not run on this layout outside CI. The router and the finish stage
  reported 0 violations. The own four-state reset check passed on the RTL and on the final netlist.
- The Gray-bus and latency reports in ``runs/`` are still run 008's; run 011's latency report was written to
  ``build/reports`` and not committed.
