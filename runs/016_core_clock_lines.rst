Core clock tree with lines of its own
=====================================

Run 016 lays out run 012's netlist (RTL 7b516b7) again from its placed database, with the core clock tree that the
tree stage now builds itself (commit 5cda8dc, design note Core clock tree). It is the first layout whose
``core_clk`` tree meets the specification's insertion and skew limits in the own clock check.

What changed
------------

Run 015's trunk shared its buffers between branches, so a buffer drove several long stages, and the latest
register sat behind 125 ps of port buffer, mux, feed and root and three shared stages of 52 to 62 ps each. The
tree stage now:

- takes every far tap on a line of BUFx12f stages of its own, from a split buffer beside a root at the mux;
- replaces the synthesized OA222 clock mux by an AO22x2 on the same nets, and the port buffer by a BUFx6f;
- fixes every cell of the tree, gate copies, leaf, mid and balance buffers included, on the free site nearest its
  point before legalization, where the legalizer had moved taps up to 42 um and a gate 40 um;
- puts each tap at the middle of its sinks' bounding box;
- hangs the SRAM drivers before the tap balance, and aims them 10 ps after the earliest register.

The clock-pin slew stage also frees a fixed driver before moving it; on this layout it found no pin over 54 ps at
TT and moved nothing.

Results
-------

Late arrivals in functional mode, with the SRAM clock pins in the skew. The own clock check is
``scripts/clock_report.tcl``; sign-off's extraction is its parasitics check alone (``signoff run
signoff/ogma_llr.toml --only parasitics --out build/so-par``, 1,316 s).

=====================================================  ====================  ====================
figure                                                  run 015 (attempt 13)  run 016
=====================================================  ====================  ====================
tree stage database, new session (clock_estimate.tcl)   446.5 / 60.4 ps       373.5 / 38.2 ps
own clock check, own extraction, SS                     not run               365.7 / 44.2 ps
own clock check, sign-off's extraction, SS              454.3 / 78.5 ps       369.4 / 43.2 ps
own clock check, sign-off's extraction, FF              330.2 / 69.7 ps       256.3 / 31.8 ps
skew in shift mode, sign-off's extraction, SS and FF    78.5 ps at SS         43.2 and 31.8 ps
detailed route                                          0 markers             0 markers
finish stage, setup and hold at SS and FF               -71.7 ps setup at SS  met, 0 failing ends
=====================================================  ====================  ====================

Every ``rx_clk`` and ``pclk`` passes the own clock check at SS and FF in both modes. Stage times at eight threads:
tree stage 194 s, scan clock stage 18 s, route 515 s, clock-pin slew stage 25 s, ECO runs 68 s and 112 s.

The latest register at SS (368.5 ps on sign-off's extraction) is ``u_tx_striper.g_entry[0].payload[4]``, behind
the tap of the column's first part, a near tap with four balance buffers. The latest tap before the balance was
retry bank 7, at 369.6 ps on the placement estimate, reached through the root at 50.5 ps, its split buffer at
87.2 ps and three line buffers of about 114 um.

Variants tried on the same placed database, tree stage only, new-session estimate (insertion / skew):

=================================================================  ===============
variant                                                             ps
=================================================================  ===============
as run 016                                                          373.5 / 38.2
clock gates of at most 12 registers within 24 um                    legalization failed (DPL-0036)
two roots beside the mux, each driving every other line             376.5 / 41.5
line cells INVx11, split buffer a buffer on odd lines               379.2 before the balance, against 369.6
taps of the bank channels halfway from the middle to the top        370.6 / 45.0
earlier step: the trunk cells fixed, the gates still legalized      387.0 / 61.0
=================================================================  ===============

Sign-off checks
---------------

The layout and views were built a second time from the committed flow (``make views``, 19 min 24 s from the tree
stage): the final DEF and all six committed views came out byte for byte the same as the first build. Sign-off's
checks that ran on it (``signoff run signoff/ogma_llr.toml --only
lock,corners,slack,clocks,electrical,equiv,placement,crossings,rebuilt,sdc,constrained,exceptions -j 8 --out
build/so-part``):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 4 s
    PASS  placement    4 of 4 items passed, 88 s
    PASS  equiv        6 of 6 items passed, 121 s
    PASS  crossings    9 of 9 items passed, 275 s
    PASS  electrical   13 of 13 items passed, 1248 s
    PASS  slack        42 of 42 items passed, 1260 s
    PASS  corners      11 of 11 items passed, 1260 s
    PASS  clocks       37 of 37 items passed, 4793 s
    PASS  exceptions   3 of 3 items passed, 4794 s
    PASS  constrained  19 of 19 items passed, 4794 s
    PASS  sdc          30 of 30 items passed, 4796 s
    SIGNOFF PARTIAL ogma_llr (not signed off): 12 passed

Worst slacks in its report: setup +7.9 ps (func SS), hold +3.7 ps (shift FF), and in functional mode hold +6.2 ps
at FF and +24.1 ps at SS. The clock-pin slew at TT is 34.2 ps at most (run 013: 52.9 ps).

The equivalence check covers the AO22 clock mux and the 1,629 gate copies. Own checks on the same layout:

- SLVT share 14.62% of 137,902 standard cells (``make check-vt-share``; run 013: 13.26%).
- Hold cells 14,045: SRAM inputs 4,361, RX inputs 2,790, shift-mode paths 4,919, other 1,975 (``make
  hold-cells``; run 013: 20,610).
- Scan shift through 25 chains passes (``make check-scan-shift``), once the simulation models of the SLVT clock
  gates ICGx2 and ICGx5 were added to ``tests/models``; without them the netlist did not build.
- OpenROAD's routing rule check: 0 markers (``make check-route-drc``). Its first run was killed for memory
  beside the sign-off command (31 GB), so ``make signoff`` now runs it after the command.
- The view check (``make check-views``) misses: every abstract pin matches the DEF, but through the timing models
  the hold slack of ``link_in_data[66]`` reads 3.36 ps better than flat timing at SS, against 2 ps allowed, and
  6 of 2,154 slacks at SS and 2 at TT and FF are out of tolerance, all of them ``link_in_data`` hold. Run 013's
  models were within tolerance at every port. The cause was not traced; the item stands in the pending list.

Not checked
-----------

- ``make signoff`` was not run on this layout: the rebuild of the layout and views ran, and the whole sign-off
  did not fit in the time that was left. Of sign-off's checks only those listed in section Sign-off checks ran;
  gatesim, the layout decks, the grid, IR, routing, antenna and the bench checks did not, nor the own four-state,
  latency, Gray-bus and lanes6 checks or the equivalence of the own eqcheck job.
- The balance and the SRAM chains are set on the placement estimate, and routed the SRAM pins spread over 24.3 ps
  against 11.2 ps estimated.
