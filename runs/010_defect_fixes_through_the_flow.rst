Verification fixes through the flow
===================================

This run takes one set of RTL, constraint and flow changes through synthesis, layout and sign-off. Verification
at the ports found ten defects in the block as run 009 laid it out. Each is mended at its cause, and each has a
test that failed on run 009's RTL and passes now:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Defect
     - Mend
     - Test
   * - APB read completing just after a core reset asserts returned 0
     - the held read data and error keep their values through a core reset, and only ``presetn`` clears them
     - resets run, reads of CONTROL_PERIOD across a core reset
   * - core reset whose INIT flits the far end misses joined the old session (review case M2)
     - incarnation handshake in place of the session number (specification, Link start and sessions)
     - missedinit (sign-off bench), oldsession (``make review-cases``), message model run
       messages_incarnation_burst
   * - loss at the top of the window not NAKed (review case M3)
     - 64 NAK-pending marks, one per block of the ring
     - windowtop
   * - NAK decoded while the replay picker reads the last flagged number was not replayed
     - the picker holds off its exclusion while flags land, and a flag set in the cycle of its clear stays set
     - latency run, late NAK at the picker
   * - nak_base taken a cycle before the CONTROL's other fields
     - every field from the drain pointer that chose the block
     - ackstep (``make review-cases``)
   * - NAK events marked blocks without skipped numbers
     - a skip marks only blocks of the window that hold skipped numbers, a bad flit next_new's block only in the
       window
     - skipmarks
   * - lost() counted numbers never skipped
     - a number is lost only from the drain pointer up to its lane's next_new
     - lostrange, and a check on every run that each NAK names a lost number
   * - throughput at ``LANES`` 4 (and 5 and 6) under 0.99
     - CONTROL flits take the lanes in rounds, so numbering no longer stalls behind one lane
     - ``make throughput``, sustained workload at ``LANES`` 4 to 8
   * - design assertions fired in shift mode
     - assertions run only with ``test_mode`` low
     - testmode run, shift after traffic
   * - SRAM hold checks had no early check derate
     - ``set_timing_derate -early 1.10 -cell_check`` on both SRAM masters (55 ps for ``we_in`` at FF, not 50)
     - sign-off's slack check on this layout

Layout
------

The RTL of merge 793e548, unchanged since, was synthesized (100,545 cells, 60,422 um2; run 008: 98,189). Placement met
setup with +20.1 ps at SS. The first layout of this netlist stopped twice:

- The tree stage's setup repair ended 32.7 ps short (``u_window_manager.u_link_control.service_q`` from lane 3's
  first word, 190 ps of core_clk skew against the path, and a reorder-buffer select path). With setup short, the
  hold repair padded every end, 15,700 cells (12,896 outside SRAM and RX inputs), and global routing overflowed
  2,155 gcell edges in the upper tier. This is the branch of the repair that ``flow/trials/cts_hold_repair.rst``
  describes.
- With that repair capped at 7% of the instances, setup was met after the tree stage, but the route stage padded
  the rest and detailed routing left 1,309 markers, 1,100 of them at x 280 to 320 um, y 160 to 220 um: the mouth
  of the channel between reorder banks 4 and 5, where run 008's first layout and the SRAM driver trial also crowded
  (``flow/trials/cong_trials.rst``). The ECO's router then rested at 1,186.

The flow now holds global placement to 40% at the mouth of each channel between facing reorder banks (the limit
is taken off once the cells stand) and caps the tree stage's hold repair at 7% of the instances, with a warning
when it reaches the cap. The mouths were filled to 1.8% to 21.7% after global placement. A second candidate, the
same with ``flow/trials/cong_sram_drivers.patch``, came to the tree stage's end with setup 42.5 ps short and had
1,656 markers in detailed routing's fifth round; it was stopped.

===========================================  =====================  =====================
stage                                        first layout           run 010
===========================================  =====================  =====================
setup after placement, SS                    -20.0 ps               +20.1 ps
setup after the tree stage, SS               -65.8 ps, 116 ends     met
hold cells of the tree stage                 15,700                 9,085 (cap)
global route overflow                        2,155 gcell edges      0
setup after repair on global routes, SS      not reached            -29.7 ps, 6 ends
detailed route markers                       not reached            0
ECO, shift then func                         not reached            350 and 21 cells, all ends met
===========================================  =====================  =====================

Placement to the routed ECO took 20 minutes at eight threads, finish, GDS and views 10 more.

Sign-off
--------

Sign-off ran on run 010 in ``--only`` groups at the run's commit, with ``build/`` in ``/var/cache/ogma-merge``.
A whole ``make signoff`` was not run on it, since the flow had to be laid out twice first.

- design (14 of 14) and bench (25 of 25, twelve runs): pass. Workload 0.9938 of ``LANES``/8, NAK turnaround 11
  cycles, replay start 13, late NAK at the picker replayed in 20 cycles, window top named in 11.
- lvs (7 of 7, 603 s), routing (6 of 6, 4,927 s), grid (7 of 7), placement (4 of 4), macros (11 of 11), power
  (12 of 12, 305.6 mW) and ir (2 of 2, VDD 1.73%, VSS 1.83%; run 009: 1.70% and 1.77%): pass. Sign-off's cell
  area is 22,406 um2.
- parasitics (3 of 3) and slack: the slack check passed 42 of 43 items, and its one miss was the pending row of
  run 009's shift-mode hold end, which it no longer finds failing (the row is removed)::

      fail pending/hold/shift/FF: nothing fails under the pending row ogma_llr:slack:hold/shift/FF: remove the row
      figures: period_ns=0.66667 setup_slack_ns=0.017216 hold_slack_ns=0.000791

  Its reports by mode and corner:

  ===========  ============  ============
  mode/corner  setup (ns)    hold (ns)
  ===========  ============  ============
  func SS      +0.0172       +0.0237
  func FF      +0.1552       +0.0038
  shift SS     +0.2248       +0.0154
  shift FF     +0.4073       +0.0008
  ===========  ============  ============

  The worst slew at SS is 0.285 ns against 0.320.
- electrical: 12 of 13 items. It fails one::

      fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n

  The first stage of the pclk synchronizer of the core reset (``u_csr_apb.u_core_reset_in_pclk.stage1``) sits on
  the port net beside ``load_slew34221``, a buffer that the placement stage's repair put on that net. Run 009 passed
  the item. The row is in pending; the flow has not been changed for it.
- Own checks: floorplan (die and area held, utilization 64.8% placed), scan chains (32,906 flops in 25 chains),
  SLVT 12.54%, Gray buses (at most 259.3 ps and 65.2 ps spread), hold cells (below) and every rx_clk and pclk tree
  pass. core_clk misses as before: insertion 485.5 ps and skew 146.0 ps at SS, 330.2 ps and 92.7 ps at FF (run
  009: 461.6 and 155.3 ps at SS). The view check misses on psel and penable hold by 20.4 ps at SS and 14.0 ps at
  TT and 10.5 ps at FF, as in run 009.

Hold cells rose from 8,925 to 20,528: 7,004 at SRAM inputs (each SRAM input now needs 55 ps of hold at FF in
place of 50), 2,346 at RX inputs, 7,022 in shift mode and 4,156 other, 3,646 of those ending in the transmit
striper. The tree stage's cap moves part of the padding to the route stage and the ECO, which pad on routed wires
with 6 ps in hand.

``make throughput`` on run 010's RTL, sustained workload over 24,000 cycles after 3,000, seeds 1 to 3, as a share
of ``LANES``/8 DATA flits per cycle. The column for run 009's RTL comes from the same workload in a bench copy
before the mend:

=======  ===================  ========================
LANES    run 010              RTL of run 009
=======  ===================  ========================
4        0.9953               0.9844 to 0.9846
5        0.9940 to 0.9949     0.9906 to 0.9925
6        0.9946 to 0.9949     0.9839 to 0.9867
7        0.9938 to 0.9942     0.9928 to 0.9936
8        0.9950               0.9910 to 0.9928
=======  ===================  ========================

What was not run
----------------

- sign-off's drc (stopped after 75 of 227 windows to free memory for the timing checks), clocks,
  corners, sdc, constrained, exceptions, rebuilt, equiv, size, structure, crossings, rtl, coverage,
  mutants and gatesim were not run or had not ended on run 010 when it was recorded; ``make signoff`` has not run.
- The own routing rule check was stopped by the memory limit while four sign-off groups ran beside it; CI runs it.
- A later rewrite of the transmit striper's CONTROL grant (a one-hot turn register in place of the rounds'
  priority chain) came after this run's layout had started and was not taken.
