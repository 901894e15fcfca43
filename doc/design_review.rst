======================
Ogma-LLR design review
======================

The plan was reviewed before any design work. The review worked concrete cases through it, recomputed its budgets
and reported only faults it could show, as R1 to R17. A second review of the changed protocol, resets and clock
trees gave S1 to S5. The protocol models gave M1 to M3. Every fix is in the Ogma-LLR specification, and the open
ones are marked as such. The core clock trunk was reviewed before the flow adopts it, as T1 to T10, all open (see
Core clock trunk below).

The last column names the testbench run (workload, latency, errors, stall, resets, apb), the own run at
``LANES`` = 6 (lanes6), the protocol models (message, cycle) or the flow run that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 37 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A payload word or CRC equal to the skip word was taken as a skip, so the flit and every replay of it failed
       and the drain stopped.
     - serious
     - The flit position is counted in ``rx_clk``, and while aligned a skip is looked for only at word 0. Four bad
       flits in a row or a lane reset enter HUNT.
     - errors (skip value in every payload and CRC position, corrupted skip forcing HUNT)
   * - R2
     - With link_out credit withheld, acking the in-order point let the sender overwrite an undrained reorder slot,
       and the link deadlocked.
     - serious
     - cum_ack is the last drained number and the receive window starts at the drain pointer.
     - stall, message model
   * - R3
     - The newest flit, its NAK CONTROL or its REPLAY was lost with nothing sent after it and was never recovered.
       A bad REPLAY also misdirected the next NAK.
     - serious
     - CONTROL carries the highest received number and the sender's replay timer replays the flit above it. The
       periodic CONTROL repeats the bitmap from the drain pointer. A bad flit sets ``bad_mark`` without stepping
       ``next_new``.
     - errors, message model
   * - R4
     - A core reset at one end left the two windows apart, with silent loss or deadlock.
     - serious
     - INIT with session numbers. After a core reset an engine sends only INIT, a new session empties both windows
       and counts the drops, and DATA starts once both ends have exchanged INIT.
     - resets (block and far end reset in mid-traffic), message model
   * - R5
     - ``presetn`` or ``core_rst_n`` alone left the APB toggles unequal, so a write was repeated or invented.
     - serious
     - Both toggles and the held address and write data stay cleared, with ``pready`` low, while either reset is
       active. The held read data and error keep their values through a core reset, since the ``pclk`` side can still
       complete a transfer acknowledged before the reset reached it. Each side sees the other's reset through a
       synchronizer.
     - resets, apb
   * - R6
     - At ``LANES`` = 6 the next number of a lane after the wrap belonged to another lane, so every wrap gave a false
       NAK.
     - serious
     - The next number of lane ``i`` is ``s + LANES``, or ``i`` where that passes 4095. The slot lost at the wrap is
       counted in the throughput.
     - lanes6
   * - R7
     - Skips and CONTROL flits leave at most 0.995 of the lanes for DATA, and a CONTROL waiting for a free lane
       starved at full rate.
     - serious
     - A CONTROL takes the next boundary of any lane ahead of new DATA, and per-lane holding registers make it cost
       one slot. The goal counts DATA flits, and the overhead is derived in the specification.
     - workload
   * - R8
     - The received flag rose before the reorder write landed, so a waiting drain read the previous flit from the
       slot.
     - serious
     - An entry counts as received only once its bank write has landed, and each lane holds its accepted flit in a
       pending slot until then.
     - stall (maximum skew on one lane), cycle model
   * - R9
     - The CRC coverage left out payload[223:208], so a transmitter and a receiver could disagree.
     - minor
     - The CRC covers all 240 other bits, and the specification gives polynomial, seed and bit order once.
     - every run (each CRC checked against the reference model)
   * - R10
     - The lower tier reached past the bottom of the keep-out, channels shrank to 6 um and the clock trunk ran into
       the keep-out.
     - serious
     - Lower tier wholly below the keep-out with retry bank ``i`` over lane ``i``, upper tier against the north edge,
       trunk round the keep-out. Redone from the measured area before placement.
     - flow run (first placement with the floorplan check)
   * - R11
     - Raised that with 300 ps of insertion the north and TX outputs fail setup.
     - serious as raised, no change
     - The ``core_clk`` and ``pclk`` budgets count from the mean clock arrival, so insertion does not come out of them.
       The port registers must sit within 30 ps of the mean instead.
     - flow run (sign-off timing)
   * - R12
     - Raised that aiming ``LANES`` at the 80,000-cell estimate would cut throughput to 5/8 at 89,000 cells.
     - serious as raised, no change
     - ``LANES`` is set from the planned size. If the count still misses it, the planned size is corrected, and at
       equal distance the larger ``LANES`` is taken. The first synthesis gave 93,060 cells at ``LANES`` = 8 (74,111
       at 4, 93,742 at 5, 94,939 at 6, 116,543 at 7). Taking the count nearest to 80,000 would set 4 and halve the
       throughput. The requirements plan eight wavelengths and allow fewer only when the level does not fit the
       machine, and 93,060 cells fit. ``LANES`` stays 8, and the planned size becomes the measured 93,060.
     - run 001 (first synthesis)
   * - R13
     - The macros ask 50 ps of input hold at every corner, so all 4,336 SRAM inputs need hold cells that no estimate
       counted.
     - minor
     - The SRAM clock pins are clocked slightly early first, and about 4,500 hold buffers are counted in the area.
       Run 005 needed 1,006 hold cells on the SRAM inputs, with each SRAM clocked 20 to 50 ps early.
     - run 005 (clock tree and hold repair)
   * - R14
     - RX data arrives 60 ps after the ``rx_clk`` pin edge, and a 120 ps tree missed hold on every RX bit.
     - minor
     - The RX input hold is padded. S5 replaced the planned early tap with one arrival window (run 006).
     - flow run (hold on ``rx_data`` at SS and FF)
   * - R15
     - A corrupted skip on an idle lane started a false flit, which stepped ``next_new`` and marked unsent numbers
       lost.
     - minor
     - As in R3, a bad flit no longer steps ``next_new`` and each good DATA flit sets it.
     - errors (idle-lane noise)
   * - R16
     - ``rx_rst_n`` alone moved the Gray write pointer by several bits in one edge, and with ``rx_clk`` stopped the
       lane took words for two edges during its reset.
     - minor
     - Each side's reset is synchronized into the other and both pointers stay cleared until both are released.
       ``reset_sync`` asserts asynchronously.
     - resets (lane reset alone, stopped ``rx_clk``, minimum length, each crossing cycle)
   * - R17
     - In a long credit stall the receiver's drain-stall timer NAKed a flit still in flight every 512 cycles.
     - minor
     - The receiver's timer is gone. The sender's replay timer uses the highest received number, so a credit stall
       replays nothing.
     - stall (REPLAY count expected 0)
   * - S1
     - A duplicate REPLAY, written after its slot had been drained, was later delivered as a new flit.
     - serious
     - An arriving flit whose received flag is set or whose write is pending is dropped. The drain passes only
       landed entries, so a buffered write can never belong to a drained number.
     - resets (duplicate REPLAY while the original waits at the drain), cycle model
   * - S2
     - After a far-end reset, old flits on a slow lane were accepted into the new session.
     - serious
     - INIT is sent on every lane, and each lane opens on its own INIT. An end that rejoined the old session is
       case M2.
     - resets (slow lane after a far-end reset), message model
   * - S3
     - A lane reset reached running ``core_clk`` logic with an unsynchronized assertion.
     - serious
     - A reset that enters another domain's running logic passes ``sync_bit`` for assertion and release, and the
       synchronizer's delay is counted in the minimum reset length.
     - resets (lane reset at its minimum length in each crossing cycle), flow run (crossing check)
   * - S4
     - The flit-link credit counts were undefined after ``core_rst_n``.
     - serious
     - Both counts start at 0, the engine issues 16 link_in credits after the reset, and the protocol layer resets
       its side of both links with ``core_rst_n``.
     - resets (link_in flit right after the first credit)
   * - S5
     - The planned ``rx_clk`` tree put the input registers at 50 ps and the deepest flop at 120 ps, at least 70 ps of
       skew against the 60 ps limit.
     - serious
     - One arrival window for the whole lane tree, with the RX input hold padding sized for the latest input
       register arrival. Since run 006 the input registers stay on the lane tree, and each lane's skew is 44 to
       52 ps at SS on placement estimates. The window lies at 187 to 267 ps, later than the planned 45 to 95 ps,
       so the padding takes 1,790 hold cells.
     - run 006 (tree figures; own clock check on sign-off's extraction)
   * - M1
     - A flit is lost on lane 0 while the next number went out on lane 1 and nothing follows. The receiver has no
       later flit on lane 0 to mark the loss, and its CONTROL reports the highest number as received, so the
       sender's replay timer never counts. The flit waits until more traffic uses lane 0.
     - serious
     - CONTROL payload bit 112 (drain_missing) is set while the entry at the drain pointer is neither received nor
       pending. The sender keeps it as ``peer_drain_missing``, and its replay timer also counts while that bit is
       set and ``base`` differs from ``tx_next``. At the timeout it replays ``peer_highest + 1`` if outstanding, and
       ``base`` otherwise. A credit stall leaves the bit clear (R17 holds).
     - message model, runs messages_loss and messages_window; testbench run lostlast (``make review-cases``,
       outside the sign-off bench). In lostlast a corrupted skip word on one lane each way leaves that lane in
       HUNT until its next skip, so the flits of one lane behind the end of the traffic are lost, and the timer
       recovers one of them per timeout. With a replay timeout of 200 cycles and a CONTROL period of 128, every
       flit was delivered 33,173 cycles after the traffic stopped, with no scoreboard error. Passes. With the
       default timers the same recovery took about 133,000 cycles for 85 flits.
   * - M2
     - An end that is reset while the far end still sends INIT for a lane it has not confirmed adopts the far end's
       old session with empty windows. The far end then delivers a flit from before the reset and acknowledges it.
     - serious
     - Fixed by the incarnation handshake (specification, Link start and sessions). Each end keeps a 4-bit
       incarnation in the CSR unit, which steps at every core reset and clears only while ``presetn`` and
       ``core_rst_n`` are asserted together, and a record of the far end's. An INIT carries both, and a lane opens
       only on an INIT that echoes our present incarnation. Neither a next-session rule nor a newer-session-wins
       rule held in the model with two resets. The handshake alone left the link down after a full reset of one
       end or 8 unheard core resets (M4).
     - message model: runs messages_incarnation to messages_power_up_two and messages_incarnation_burst (the reset
       sequence at the pins) pass, and messages_reset_specified and messages_burst_sessions fail with the session
       rules; sign-off bench run missedinit (the reset sequence at the pins, a receive lane held in reset while
       every INIT of the block after its core reset arrives bad) and run oldsession in ``make review-cases`` (flit
       0 in flight on a lane of 64 cycles' skew while the far end's lane 0 is unconfirmed). With the session rules
       missedinit hung the link at LANES 8 with 2,064 flits undelivered each way, and oldsession lost one flit.
       Both pass with the handshake.
   * - M3
     - A NAK for a number near the top of the window that shares the drain block's index is cleared by the next
       CONTROL build but not named until the drain leaves its block.
     - minor
     - A NAK-pending mark names its block by ``s[11:6]``, 64 marks over the ring. A mark is dropped when the drain
       pointer leaves its block, and the search runs over the blocks of the window from the drain pointer's block
       (specification, Receiver and CONTROL flits).
     - cycle model (run cycle_nak passes, the index marks fail in run cycle_block_index); testbench run lateblock
       (``make review-cases``, outside the sign-off bench): with the drain held at number 104, number 2144 of the
       same block index is corrupted. The first NAK after it names block 2112 with 2144, and the flit is replayed
       132 cycles after its bad copy, against 2,778 before. Passes. Sign-off bench run windowtop: with the drain
       held at 1982, DATA 4029 arrives bad and is named by a CONTROL within the NAK turnaround.
   * - M4
     - A full reset of one end while the other runs, or 8 or more core resets of one end that the other does not
       hear, leaves the link down. The running end drops the new INIT as a repeat of the recorded incarnation or
       as stale, and its own lanes are confirmed, so it sends no INIT that the reset end could record.
     - serious
     - Staleness rests on time as well as on the incarnation (specification, Link start and sessions). For 256
       cycles after the record is loaded, or after the far end shows that it has recorded us or that its link
       runs, only the recorded incarnation is taken. After that an INIT of another incarnation renews the session,
       and an INIT that the far end's present session never sends restarts it, with our own incarnation stepped
       so that no CONTROL from before the far end's reset can be used. A life mark in INIT, which no reset clears and
       every core reset, full reset and restart steps, tells an engine's lives apart, so flits of an earlier life
       cannot enter a session of a later one even where that life was still starting.
     - message model: messages_power_up_running, messages_deaf, messages_deaf_small, messages_deaf_wrap and
       messages_settle to messages_settle_burst pass, messages_settle_ignored and messages_unheard_ignored fail
       as they must, and messages_power_up_alone and messages_power_up_alone_acks (a full reset while the reset
       end was still starting) pass with the life mark. messages_deaf_start passes with the mark stepped at every
       life, and messages_deaf_start_full_mark, stepped only at full resets, fails as it must. Testbench runs in ``make review-cases``: farfull (the far end's full reset in mid-traffic), farcores
       (1, 2 and 4 heard core resets, then a full reset), blockfull (the block's full reset, every reset for 66
       cycles) and lanesheld (8 far-end core resets while every ``rx_rst_n`` of the block is held); on the RTL
       before the mend the link stayed down in farfull, farcores and lanesheld, and blockfull failed with the far
       end on the old rules. marksteps checks the block's mark after a full reset, two core resets, a RESTART and
       a core reset in mid-traffic. ``make lanes-sessions`` runs these five and lifemark at ``LANES`` 4 to 8.
   * - M5
     - A lane whose DATA flits are lost for more than 2048 - ``LANES`` numbers, while its numbers come back as REPLAY
       flits, reads its old ``next_new`` as ahead of the window, and a CONTROL NAKs numbers that no DATA flit
       skipped.
     - minor
     - A sticky ``next_behind`` flag per lane, set when the drain pointer passes ``next_new`` and cleared by the
       lane's next DATA flit (specification, Receiver).
     - testbench run lanebehind (``make review-cases`` at ``LANES`` 8, ``make lanes-sessions`` at 7): every DATA
       flit of one lane erased for 2,100 numbers while its REPLAY flits pass, and every number that a CONTROL of
       the block names must have been skipped by a later DATA flit of its lane. Before the mend a CONTROL named
       3885, 3893 and 3901 at ``LANES`` 8 and 3581 at 7.

Core clock trunk
----------------

The review covers the design note Core clock trunk, its trunk script and the tree stage's changes for it. We read
the logs of the prototype's three attempts on run 008's placed database. The fourth attempt had not run when we
looked, so we ran the tree stage ourselves on the same database, in memory, with the fix for the third stop in
place. It passed the tap balance and the SRAM step and printed every figure of the stage that comes before timing
repair, so that fix holds that far. Setup and hold repair, routing and the ECO were not run. A second session built
the trunk alone, as the design note's stage table was made, and read the slew and load of every stage. A third
session wrote the stage's DEF and placement-estimated SPEF, on which the own clock check ran at SS and FF in
functional mode. Figures are late arrivals with the constraints' 5% derate on the stage's placement estimates, with
the SRAM clock pins counted.
Our run repeats the third attempt's one figure exactly (bank 0's tap, 339 registers at 334.4 to 464.3 ps at SS,
four balance buffers).

.. list-table:: core_clk after the tap balance and the SRAM step, before timing repair (review run)
   :header-rows: 1

   * - Corner
     - Insertion (ps)
     - Skew (ps)
     - Latest register of each tap, spread (ps)
     - Port register farthest from the mean (ps)
   * - SS
     - 539.4
     - 204.7
     - 21.1
     - -135.7
   * - FF
     - 359.5
     - 132.4
     - 13.7
     - -85.5
   * - Limit
     - 380
     - 60
     -
     - 30 either way

The own clock check agrees. It fails ``core_clk`` with 535.4 ps of insertion and 204.7 ps of skew at SS, and
356.3 ps and 132.4 ps at FF, against 501.2 ps and 115.1 ps at SS and 426.3 ps and 162.8 ps at FF for run 008's tree
stage on the same estimates. It also fails every ``rx_clk`` lane at SS (T1).

The taps' windows before the balance show where the skew comes from. Every tap except ``east0`` drives clock gates,
and its registers span 117 to 201 ps, with those behind the gates at the late end.

.. list-table:: Register windows by tap at SS (review run)
   :header-rows: 1

   * - Tap
     - Registers
     - Before the balance (ps)
     - Balance buffers
     - After the balance, SRAM pins counted (ps)
   * - ``bank0`` to ``bank7``
     - 338 to 1,402
     - 300.5 to 467.4, 117 to 139 within a tap
     - 4 to 7
     - 335.0 to 539.4
   * - ``column``
     - 3,841
     - 342.8 to 491.8
     - 2
     - 334.7 to 523.2
   * - ``east0``
     - 3,012
     - 328.2 to 331.1
     - 13
     - 515.4 to 518.3
   * - ``east1``
     - 5,119
     - 332.9 to 497.9
     - 2
     - 361.1 to 526.1
   * - ``upper0`` to ``upper2``
     - 938 each
     - 287.8 to 460.5, 130 to 136 within a tap
     - 5 to 7
     - 371.7 to 537.7
   * - ``west``
     - 7,088
     - 335.4 to 536.2
     - 0
     - 335.4 to 536.1

The findings are listed in the order in which they must be settled before the flow adopts the trunk.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Finding
     - Severity
     - What must change
     - Covered by
   * - T1
     - The trees below a tap are not balanced against its clock gates. Every gate's output is its own root in the
       tree builder's net list, so each gated net is built and balanced alone and the tap's own tree takes the
       gate as a plain sink. The 232 nets built besides the taps and the lane roots reach their sinks 35.5 to
       166.0 ps after their root (median 79.7). A tap's registers then span 117 to 201 ps, with the gated ones
       at the late end. Run 008's tree stage built from the ports through the gates and had 115.1 ps of skew at
       SS on the same estimates. The change reaches the lane trees too, whose gates are listed in the same way.
       The own clock check gives the eight ``rx_clk`` lanes 81.1 to 104.3 ps of skew at SS and 46.7 to 60.7 ps at
       FF, where run 008's tree stage had 3.5 to 21.6 ps and 5.7 to 25.4 ps.
     - serious
     - Build each tap's tree through its gates, so that gated branches are balanced against the direct registers.
       One way to try is to build the gated nets first and the tap nets in a second call, whose balance counts the
       time behind existing gates. The lane trees must return to run 008's figures. The stage must stop when a
       tap's window is wider than the tree skew.
     - Review run (windows by tap). Own clock check on the stage's views, which fails ``core_clk`` and the
       lanes. No check inside the stage fails on it yet.
   * - T2
     - The insertion is 539.4 ps at SS against 380 ps. The trunk brings the tap inputs to 204.6 to 238.4 ps, and the
       earliest register of each tap arrives at 287.8 to 342.8 ps, so at most 37 ps remain for what a gate and its
       tree add. Balancing as in T1 by delaying the direct registers would meet the skew but leave each tap at its
       gated tail, 418 to 536 ps before the balance.
     - serious
     - Gated branches must start high in each tap's tree (gates driven from its first level) and their trees
       must be shallow, or the trunk must get shorter. The feed of 262.7 um and the mux take 125 ps to the root.
       The design note needs a budget from the port through the tap, the gate and the gated tree that sums to
       380 ps at SS.
     - Own clock check on the stage's views, insertion at SS.
   * - T3
     - The tap balance puts each tap's latest register on the latest of all taps. After it the taps' latest
       registers lie within 21.1 ps at SS and 13.7 ps at FF, so the step holds across corners. It cannot bring
       the skew below the widest tap's window and moves early registers later. It added 78 buffers, and 13 of them
       moved the 3,012 registers of ``east0`` from 328.2 to 515.4 ps (14.4 ps a buffer against the assumed 15).
     - serious
     - Once T1 narrows the windows, balance every tap's window on one target within the limit, check both
       edges of the window and measure again after the buffers go in.
     - Review run (windows by tap).
   * - T4
     - The port registers are left to chance. Of 708 port registers on ``tx_data`` and the flit links the farthest
       (``u_tx_striper.input_valid``) lies 135.7 ps before the mean of 475.2 ps at SS and 85.5 ps before the mean
       of 315.5 ps at FF. The specification allows 30 ps at every corner, and sign-off's clocks check would refuse
       it.
     - serious
     - Hang the port registers on a leaf aimed at the mean arrival, at both corners, and make the stage fail
       when one lies farther than 30 ps from it.
     - The stage's port register line (reports, does not fail). Sign-off's clocks check.
   * - T5
     - The SRAM clock pins land at 334.7 to 402.4 ps at SS and 227.8 to 276.7 ps at FF, against a target of
       340.4 ps at SS (earliest register plus 5 ps). Only the pins on the column tap and retry bank 2 reach it, and
       20 of 24 lie 18 to 62 ps late. Their drivers hang on the tap's output, behind the tap's balance buffers and
       buffer, and the delay step can only add delay. The retry pins still lie about 26 to 55 ps before the
       earliest register of their bank's tap (from the windows before the balance at 14.4 ps a buffer), which helps
       the 50 ps input hold. The read paths of reorder banks 6 and 7 (402 ps, 218 ps clock to output) lose up to
       67 ps of setup into any register at the window's early edge. Setup slack, SRAM input
       hold and hold cells were not measured, since repair was not run.
     - serious
     - Take each SRAM driver from ahead of its tap's balance buffers, aim each pin at its own bank registers'
       earliest arrival less a stated lead, and let the step remove delay as well as add it. Report SRAM input
       hold slack and hold cells by bank.
     - The stage's SRAM lines. Hold cells by endpoint after repair (not run).
   * - T6
     - The clock mux moved to the root saves one buffer stage on ``core_clk`` at most, since the feed is the same
       262.7 um either side of it. ``scan_clk`` now reaches the mux at (212.2, 120.2) um unbuffered from its port
       buffer at the west edge, on the net that also feeds the eight lane muxes along the south edge. Its delay
       and slew were not obtained (our estimate gave that net no wire), and the shift-mode delay lines and timing
       were not run.
     - serious
     - Keep the mux next to the pin and start the feed after it, as the specification's section Clock trees says,
       or give ``scan_clk`` a repeated feed of its own to the root. Then run the scan clock stage and time shift
       mode.
     - Not yet covered.
   * - T7
     - The trunk has not been routed, and its setup may not reach the router. The M6 to M7 range is set in the
       session only. The views of the prototype had to set it again from the nets' rule, and the route and ECO
       stages do not. The rule gives widths for M6 and M7 only (the place-and-route tool warns for every other
       layer). The sign-off notes record two stops on clock nets with non-default rules during repair after the
       tree and at global route. The trunk cells are fixed and kept from changes, but the balance buffers, SRAM
       drivers and delay buffers are only kept from changes, so the detailed placement after each repair can move
       them. Run 007's clock-pin slew misses came from two leaf nets that later repair
       stretched.
     - serious
     - Set the trunk's layers again in the route and ECO stages, from the rule as the views do, or show that they
       are saved. Mark every cell placed by hand FIRM. Route a trial through the ECO and read the trunk's routed
       length, layers and arrivals.
     - Not yet covered.
   * - T8
     - The stage table adds up. Built alone, the trunk gives the design note's arrivals to 0.01 ps, and the
       stages sum to within 0.1 ps. Input slews of the trunk's cells are at most 50.3 ps at SS and 45.0 ps at
       FF, and output slews up to the branch ends at most 30.8 ps, well within 0.32 ns. The highest is at bank
       0's tap after 147.6 um of wire, over the 140 um stage rule, since a repeater moved off a macro. The first
       buffer of every branch stands at the root (0.2 um of wire), so each branch has one repeater on its route.
     - minor
     - Give the stage table the slews, and hold the stage rule when a repeater moves.
     - Trunk built alone (review session).
   * - T9
     - The branches have the same cells but not the same wire. They run 46.4 to 271.1 um with 6.9 to 42.0 fF of
       wire, and the tap inputs arrive 204.6 to 238.4 ps at SS and 139.6 to 166.8 ps at FF. The wire keeps about
       80% of its delay from SS to FF and the cells 58 to 71%, so the balance set at SS shifts at FF. On this
       placement the shift is small against T1 (taps' latest registers 13.7 ps apart at FF).
     - minor
     - Report the branch wire and load in the design note and judge the balance at both corners.
     - Trunk built alone (review session). Review run at FF.
   * - T10
     - The script finds macros, channels and sinks by query and its own cells by the names it gives them. The
       clock mux is taken as the first load of the ``core_clk`` port net without a check of its cell, so another
       load or a port buffer already in the netlist would be moved to the root instead. The keep-out is the first
       blockage, as in the macro and pin stages. Clock-pin slew at TT was not measured, and the own clock check
       skipped clock slew, since the constraints set no clock slew limit. The largest register slew that the tree
       builder reports is 37.7 ps at SS, and our run found no slew miss at SS or FF.
     - minor
     - Check that the load taken is the mux and the port's only load, and stop otherwise. Measure the clock-pin
       slew at TT on the stage's views.
     - Sign-off's clocks check (TT slew). Not yet covered otherwise.
