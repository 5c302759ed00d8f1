Release 2.5: a deadline check valid in every cycle
==================================================

Release 2.5 changes the deadline check, the parser's output to it and the
clock tree stage, and keeps release 2.1's pins, pin shapes, pin order and
outline. It is a new layout of the new RTL, built by the flow from synthesis,
because the netlist changed in the parser, the writer's post and the deadline
check. Every run of this record is at eight threads.

.. image:: layout.png
   :width: 480

Deadline check
--------------

Release 2.4 withheld every deadline result and every post check for three
clk_core cycles after a numerology change, because a check in those cycles
mixed both periods and a late flag stays set. That broke two figures that
release 2.3 met. A backlog of four-beat frames, on time under every
numerology, lost one or two cycles when CONFIG changed the numerology while it
left, and a frame posted to idle queues just after a change left its first
beat after 15 or 16 cycles. The testbench's new cases show both on release
2.4's RTL (1c2dcad's testbench against a copy of 1b9f499's RTL)::

    BENCH FAIL numerology backlog, round 1 (queue 1, numerology 1 to 2): 64 beats took 66 cycles from cycle 0, idle 2 before beat 28 (frame 8), CONFIG requested at cycle 12 and acknowledged at 35
    BENCH FAIL frame 1374 (117 bytes, queue 2) found the block idle and left after 16 core cycles
    BENCH FAIL numerology 0 to 1: the queue 1 frame of kind 0 left after 12 core cycles at shift 0 (at most 14), other paths at shifts (cycles) 10 (15) 11 (14) 12 (14)

The tready run failed 14 checks (idle cycles in 14 of 72 rounds) and the late
run 25 (21 of 500 posts over 14 cycles, worst 16).

Each stage of the check now carries the numerology that came with the time it
holds: sym_time and the numerology pass four registers side by side, and the
window's bounds are built from the numerology of the stage they meet. A check
therefore uses one period throughout and gives a result in every cycle. The
post's check needs T mod N in the post cycle for whatever numerology reaches
it. The parser used to pass the whole periods of T for the numerology at
classification, which is why release 2.4's trial of a carried numerology
dropped a frame posted just after a change from 1 to 0. It now passes the
number of whole periods of 140 symbols in T (0 to 6), from which the check
takes the whole periods of 140, 280 or 560 symbols. The interface's and the
specification's exception to the 14-cycle latency is removed, and so is the
testbench's.

A review harness of the new check compared every result with the rule over 2
million random checks on each of four seeds, with the numerology and the
windows changing as often as every cycle, and over every (C, T) pair for 12
windows and four numerologies (design review, Release 2.5). With the new RTL
the late, tready and workload runs pass, and the numerology sweep's path is
12 cycles at every shift.

Layout
------

.. list-table::
   :header-rows: 1

   * - Run
     - Seen
     - Fix
   * - first layout of the new RTL (c3baa0361cd9), sign-off groups logic,
       timing, layout, decks and the record run
     - clocks: 158.64 ps of clock pin slew at the typical corner (limit 150
       ps) at ten registers of match table entries 46 and 47; every other
       check passes, sdc open under its tool row
     - clock gate copies grouped within 60 um (below)
   * - second layout (c07f06828083), the released one
     - every check of the four groups passes, sdc open under its tool row;
       clock pin slew 136.4 ps
     -

The clock tree stage gives a clock gate whose registers spread out one copy
for each group of five registers, and each copy drives its group directly. The
groups were split only when one side of their box passed the leaf span of 120
um, so an L-shaped group of five eAxC registers of entry 47 spread over 110 by
120 um, and its copy (sdlclkp_4, already the largest) drove 250 um of
wire::

    u_match.gen_entry[47].u_eaxc_gate.u_gate_copy3  (957.26, 1517.76)
      eaxc[4] (902.06, 1422.56)   eaxc_mask[8] (900.68, 1517.76)   eaxc[0] (995.44, 1539.52)
      eaxc_mask[1] (993.14, 1536.8)   eaxc[1] (995.9, 1542.24)

The copies now group their registers within 60 um (``CLOCK_GATE_SPAN``),
which gave 1,302 copies against 1,157.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_OPTIONS=--record`` on 8a4bd6d::

    PASS  clocks       24 of 24 items passed
    OPEN  sdc          32 of 35 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF OPEN chinaberry_fhi (not signed off): 30 passed; open: sdc; not applicable: rebuilt, levels, record

The own checks that failed in that run failed on the recorded layout's
identity alone: the SRAM budget and its bad cases still named release 2.4's
DEF and the spare table was release 2.4's. Both were made again from the new
layout (``make sram-budget``, ``make sram-budget-doc``, ``make spare-table``)
and then passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.5
     - Release 2.4
   * - Setup, slow, func / capture / shift
     - +1.233 / +1.233 / +0.660 ns
     - +0.863 / +0.863 / +1.510 ns
   * - Worst setup path, func; shift
     - u_rx_fifo.beat_valid to u_parser.class_time[8]; scan_en to
       u_tx.g_skid[2].entry_word[8]
     - a register file path; scan_en to a match table clock gate
   * - Hold, fast, every mode
     - +0.142 ns
     - +0.141 ns
   * - Cells, synthesized / placed
     - 21,713 / 28,461
     - 21,881 / 28,406
   * - Cells added by the ECO stage
     - 599
     - 459
   * - Timed endpoints
     - 67,959
     - 67,338
   * - Power, workload, typical
     - 92.34 mW
     - 91.85 mW
   * - Static IR drop, VDD
     - 0.086%
     - 0.108%
   * - Clock pin slew, typical
     - 136.4 ps
     - 135.2 ps
   * - clk_core insertion, raw and with derate, skew
     - 2.846 to 3.460 ns, 3.633 ns, 0.614 ns
     - 2.828 to 3.438 ns, 3.610 ns, 0.610 ns
   * - clk_eth insertion, raw and with derate, skew
     - 2.648 to 2.837 ns, 2.978 ns, 0.189 ns
     - 2.665 to 2.873 ns, 3.017 ns, 0.208 ns
   * - Port registers from their clock's mean arrival, slow
     - 0.405 ns on clk_core (0.609 ns on clk_scan in shift)
     - 0.301 ns on clk_core (0.613 ns on clk_scan in shift)
   * - Core reset arrival, slow
     - 3.715 ns
     - 3.740 ns
   * - Worst SRAM hold pin slack, fast
     - +0.405 ns (descriptor din0[0])
     - +0.397 ns (descriptor addr1[4])
   * - Tightest read bounds, buffer / descriptor
     - 2.605 / 2.516 ns
     - 2.654 / 2.198 ns
   * - Mutants caught, all / control
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - Scan chains
     - 979 to 981 flops
     - 979 to 981 flops
   * - Spare cells
     - 52 clusters, 678 cells
     - 52 clusters, 678 cells

The sign-off's draw left three survivors: read_last of bank 1 slice 2
inverted (answered by ``make catch-closing-mutant``, which release 2.4's draw
had set aside), clk1 stuck at 1 at the register clock mux (``make
catch-reg-clock-mutant``) and a constant bit of the lead comparison (``make
prove-lead-mutant``). Each answer ran and passed in the record run.

Robustness run
--------------

``make robustness THREADS=8`` on 8a4bd6d's flow::

    layout           sign-off  clock  DEF sha256    routing stage (adjusted capacity)      ECO (raw capacity)
    kept             pass      pass   c07f06828083  first 610, repair 509, electrical 355  round1 0
    perturbed_0.58   pass      pass   f86512469605  first 579, repair 454, electrical 354  round1 0
    perturbed_0.62   no flow   -      -             -                                      -
    robustness: FAILED

At placement density 0.62 the flow stops in the ECO stage::

    eco: before func    slow setup  -1.440 hold   0.470 slew violators 33 cap violators 1
    eco: global route round1: overflow 186 tracks on 155 gcell edges, 91 edges full
    Error: eco.tcl, 435 eco: global route round1 ends with an overflow of 186 tracks on 155 gcell edges

The routing stage's global routes at 0.62 end 1,120, 1,766 and 3,412 tracks
over the adjusted capacity, against 610, 509 and 355 on the kept layout, and
the ECO's overflow lies mostly in the channel west of bank 1 (x 1,100 to
1,200 um, y 100 to 500 um). The setup miss is the descriptor's read data
into the scheduler's prefetch registers, through a chain of slew buffers
from the macro's dout1 pins::

    Startpoint: u_descriptors.u_ram.u_macro (falling edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_scheduler.fetch_length[1][4]$_DFFE_PP_
      1.30   12.81 ^ load_slew6567/X (sky130_fd_sc_hd__buf_8)
      1.54   14.35 ^ load_slew6480/X (sky130_fd_sc_hd__clkbuf_1)
                                          -1.91   slack (VIOLATED)   (global route estimate)

A trial in a separate checkout placed taps in the openings' rows before
legalization (for release 2.4's tap miss at 0.62) and let the ECO route on
over the overflow. Its ECO ended at -1.402 ns after three rounds, so neither
change was taken. The failure stands as the row ``robustness-density`` of
``signoff/pending``, in place of release 2.4's two rows for its 0.62 layout.
The kept layout and the layout at 0.58 pass every check of the four groups
and the clock report. ``make neck-cut`` counts 389, 396 and 481 nets across
the line at the descriptor's top edge against 308 vertical tracks
(``route-overflow``).

Not run or not checked
----------------------

The hold slack of the scan_en paths alone was not reported; the shift mode's
worst hold over all paths is +0.142 ns. The testbench's model applies a new
numerology at the write's acknowledge, where the block may apply it from the
request on (design review row P3); no committed test meets that case. The
OCC enables' setup slack was not read again.
