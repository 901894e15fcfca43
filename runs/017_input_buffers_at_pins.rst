Input buffers back at their pins
================================

Run 017 is run 016's routed layout with one new stage, the port-wire stage (``flow/port_wires.tcl``, commit
587bcf7), between the clock-pin slew stage and the ECO rounds. The ECO rounds, the finish stage, the GDS merge and
the views then ran again from it. The RTL (7b516b7), the placement and the clock trees are run 016's.

Cause
-----

On run 016 the own view check (``make check-views``) missed. Through the timing models the hold slack of a few
``link_in_data`` bits read better than flat timing by more than the 2 ps allowed. At ``link_in_data[66]`` at SS:

::

    model  link_in_data[66] (in)   cap 9.799 fF   slew 37.5 ps   delay 17.3 ps   library hold 169.6 ps   slack -152.28 ps
    flat   link_in_data[66] (in)   cap 9.799 fF   slew 42.3 ps   delay 20.9 ps (to rebuffer28207/A)      slack -155.65 ps

The port's buffer, ``rebuffer28207``, stood 49 um from its pin, so the port's net was a long wire. The model holds
that wire as 9.8 fF lumped on the pin, and the chip's driving cell is slower into a lumped load than into the
distributed wire. Through the model the driving cell took 17.3 ps to the pin, and the model's arc from the pin
holds the wire's own delay. In flat timing it took 15.1 ps into the routed wire, and the wire 5.8 ps more to the
buffer (the place-and-route tool's timer; OpenROAD gave the same 20.9 ps at the buffer's input). Across all inputs the optimism grew with the length of the port's net: 2.1 to
3.4 ps at SS on the six ``link_in_data`` ports with 40 to 61 um to their buffers, and 1.4 to 1.7 ps at the two with
30 um. Ports with their buffer within 5 um read within 1.3 ps.

These buffers are repair buffers (``rebuffer*``) that the placement stage's repair put in place of the port
buffers, near the input registers of the transmit striper at x = 121 to 126 um, while the pins lie at x = 139 to
162 um on the north edge.

Fix
---

The port-wire stage moves each input buffer that stands more than 20 um from its pin onto the pin, clamped into the
core, and legalizes only the moved buffers. Where the rows near a pin are full, the buffer goes back to where it
stood unless it came at least 5 um nearer. Then it routes the touched nets incrementally. On this layout 76
buffers stood over 20 um away:

- the eight far ``link_in_data`` buffers moved from 29 to 61 um to under 2 um;
- seven ``rx_rst_n`` buffers moved from 21 to 63 um to 13 to 19 um;
- five ``rx_data`` buffers came under 20 um, and 56 stayed where they stood (20 to 27 um), since each lane's input
  registers fill the south band near the pins. The models read those ports' slacks worse than flat timing, not
  better.

The stage took 15 s, with 0 routing violations. Before repair the ECO round in functional mode read a worst setup
slack of -5.8 ps at SS, and +4.1 ps after one round with 72 cells added. The finish stage met setup and hold at SS
and FF with no failing end.

Results
-------

Own view check, model slack minus flat slack at every port (``make check-views``):

==========================================  ====================  ====================
figure                                      run 016               run 017
==========================================  ====================  ====================
SS, hold, model better by at most           +3.36 ps (failed)     +1.29 ps
SS, ``link_in_data[66]`` hold               +3.36 ps              +1.12 ps
SS, ``link_in_data[216]`` hold              +3.26 ps              +1.03 ps
TT, hold, model better by at most           +2.73 ps (failed)     +0.63 ps
FF, hold, model better by at most           +2.52 ps (failed)     +0.43 ps
SS, model worse by at most                  not read              -4.52 ps (setup, ``scan_out[23]``)
slacks out of tolerance (SS, TT, FF)        6, 2, 2               0, 0, 0
abstract pins                               pass                  pass (1,118 signal pins, 0 faults)
==========================================  ====================  ====================

Cell area is 22,852 um2 (the finish stage's 67,668 um2 less the macros' 44,816 um2).

Equivalence of the final netlist
--------------------------------

CI's proof of run 016's final netlist against the RTL (``make eq-final``) ended without an answer (exit 2 after
1,291 s): the 1,629 clock-gate copies of the tree stage had no partner, and with copies of clock gates allowed it
ended the same way after 1,490 s. The proof now compares the final netlist with the synthesized netlist register by
register, copies of clock gates allowed, and ``make eq`` proves that netlist equal to the RTL. On run 017's netlist
it passes in about a minute. Its bad case, the final netlist with one AND2x2 made an OR2x2, is refused (exit 2 after
11 to 14 minutes, naming the registers that differ).

The stages from the clock-pin slew database to the final DEF were run a second time from the committed flow in
another folder: the final DEF and netlist came out byte for byte the same.

Sign-off
--------

``make signoff`` ran whole on this layout at commit fbccba2, from 16:50 UTC on one machine, with the layout
and views already built. The sign-off command (``-j 6``) took 10,586 s and gave::

    PASS  slack        42 of 42 items passed, 2788 s
    PASS  clocks       37 of 37 items passed, 7925 s
    PASS  drc          3 of 3 items passed, 10428 s
            note: the deck ran on 227 of the die's 1134 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 10586 s
    SIGNOFF PASS ogma_llr: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures (``runs/signoff.csv``): worst setup +7.9 ps (functional mode, SS), worst hold +2.8 ps (shift mode,
SS; run 016: +3.7 ps at FF), clock-pin slew 34.2 ps at TT, IR drop 1.99%, 0 DRC violations in the windows drawn,
lines 99.85% and branches 99.63% covered, 29 of 30 mutants and 18 of 20 control mutants caught, and the bench's
runs 64 s in all, over the 40 s aimed at. Memory stayed under 29 GB in use with the own checks beside it.

The own checks beside it all passed: the layout's netlist equal to the synthesized one and its bad case refused,
the four-state check and its bad case, lanes6 (0 false NAKs), the view check and its bad case, hold cells (14,045:
SRAM inputs 4,361, RX inputs 2,790, shift mode 4,919, other 1,975), the latency report (NAK turnaround at most 11
cycles, replay start at most 13, 16 seeds), SLVT share 14.62%, scan shift through 25 chains, and the bad cases of
the SLVT, Gray-bus, clock, scan and latency checks.

The own checks after it, on sign-off's extraction:

- Gray buses: 24 at SS, TT and FF, at most 248.4 ps of delay and 37.1 ps of spread (``runs/gray_bus_report.rst``,
  written again with ``--run "run 017"`` from the logs of this run).
- Clocks, functional mode: core_clk 369.5 ps of insertion and 43.4 ps of skew at SS, 256.3 and 31.7 ps at FF;
  rx_clk 239.8 to 313.5 ps at SS with at most 22.6 ps of skew; pclk 139.4 ps and 0.9 ps. Every tree passes in both
  modes at SS and FF.
- OpenROAD's routing rule check: 0 markers, and its bad case refused.
- The bad cases of the Gray-bus report and of the clock check's missing trees were refused.

One bad case failed, so ``make signoff`` ended with exit 2 after 3 h 52 min: the clock check's limit case sets
limits of 1 ps and expects all ten trees to fail, but pclk's tree passed with 0.9 ps of skew (9 failures of 10).
The case now sets a skew limit of 0.1 ps. Run alone on run 017 (``make check-clocks-limit``), it passed: all ten trees failed. ``make signoff`` has not run whole again since.

Not checked
-----------

- The ``rx_data`` buffers that stayed 20 to 27 um from their pins; their models read worse than flat timing.
- The global route's overflow of the port-wire stage, which routes only the touched nets incrementally.
