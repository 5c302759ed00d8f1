Release 2.4: held late flags, the prefetch check and scan_en in shift
=====================================================================

Release 2.4 changes the scheduler and the deadline check, the shift mode's
constraints and the flow, and keeps release 2.1's pins, pin shapes, pin order
and outline. It is a new layout of the new RTL, built by the flow from
synthesis; no ECO of release 2.3's database was made, because the netlist
changed in the scheduler and the deadline check and with it the whole
placement. Every run of this record is at eight threads.

.. image:: layout.png
   :width: 480

Scheduler faults
----------------

A late flag did not stay set. Each returned check reloaded the flag of the
context and of the prefetch register, so a U-plane frame that the check found
late while it was still arriving was sent whole once a later check found it on
time. The testbench's new cases at the end of the late run show it on release
2.3's scheduler (a07372e), for queues 1 and 2, with sym_time moved from d = 69
to d = 70 = N / 2 and with the window widened from 1 to 30 under d = 10::

    BENCH FAIL frame 773 of queue 1 was sent but should have been dropped ( late)
    BENCH FAIL late: 125 beats of frame 773 of queue 1 left after sym_time moved to d = 70, although it had been late at the head
    BENCH FAIL late: LATE_DROPS_U reads 0 after frame 773 was received, expected 1

A result now only sets a flag, in the context, in the prefetch register
(cleared when a descriptor is filled) and across the move, and a post's flag
counts only where its check is known.

An idle egress cycle followed a four-beat frame when the successor's prefetch
read was held for a write-back of its word. The check of a prefetched
descriptor started only in the cycle after the descriptor was registered, so
the successor moved into the context unchecked and waited for its result. The
tready run's new sweep (40 rounds over 20 clock phases, eight stored 64-byte
frames then a 300-byte frame at full rate) shows it on release 2.3::

    BENCH FAIL four-beat backlog, round 1 (queue 1, phase 0, lead 1): 51 beats took 52 cycles, 1 idle before frame 393 (9 of 9) and 0 inside it
    four-beat backlog: egress idle in 21 of 40 rounds

The descriptor is now also checked in the cycle that its read returns, on the
read data, when the context's frame has started. The check registers the key
raw and reduces it in the result cycle, because the store's read data arrives
late: the descriptor's dout1 paths had 1.8 ns of slack on release 2.3, less
than the key reduction needs. Each fault's test was run against a scheduler
with only the other fault mended, and fails there alone.

A review of the change found that held flags made one more case harmful: in
the three cycles after a numerology change the check compared a key reduced
in the new period with a window built in the old one, and a frame on time
under both numerologies (C = 210, T = 215, window 20) was found late and
dropped. No result and no post check is given in those three cycles, and
frames wait. The late run's numerology sweep (20 shifts, both directions,
posts, prefetched and head descriptors) fails 79 checks without that hold::

    BENCH FAIL numerology: frame 786 of queue 1 (kind 1, shift 0, numerology 0 to 1) was not sent, although it is on time under both
    BENCH FAIL numerology change: LATE_DROPS_U reads 32, expected 0

A U-plane frame posted in those cycles can leave up to three cycles later
than the latency figure, which the interface states. A second form of the
mend, which carried the numerology down the time pipeline instead, was tried
in the RTL before any layout and dropped a frame posted just after a change
from numerology 1 to 0, because the parser's whole periods follow the
numerology at classification.

scan_en in shift
----------------

Every sign-off mode set scan_en by case analysis, so its paths to the scan
enables of 7,840 scan flops, the test enables of the clock gates and the
SRAM port gates were timed only by the flow's constraints, before detailed
routing and the ECO (review row C4). Shift now takes scan_en as an input from
the falling edge of clk_scan, at most 10 ns after it and at the earliest at
it, and holds the OCCs' own pins that take it at their shift values (the
clock select's enables and the synchronizer's input). With scan_en free, the
crossings search covered shift as well and failed 1,415 crossings of the
functional inputs into clk_scan flops; a crossing row of scheme other covers
them, because no scan flop selects its functional input while scan_en is 1,
and a static row covers test_occ_sel, which only the OCCs' pulse counters
read. On the released layout the worst scan_en path ends at a clock gate of
the match table::

    Startpoint: scan_en (input port clocked by clk_scan)
    Endpoint: u_match.gen_entry[4].u_eaxc_gate.u_gate
                                            1.5100   slack (MET)

The shift mode's worst setup slack is now that path (+1.510 ns, against
+4.204 ns before), and its worst hold slack +0.141 ns, the same as func. In
shift every scan flop is a port register of scan_en, and their clock arrivals
lie within 0.613 ns of the mean against the 1.2 ns that the sign-off allows.

The reason of the test_occ_sel exceptions said that it is set before the
clocks start. The tester changes it between captures while scan_en is 1, when
each OCC holds its pulse counter at 0, and the counter reads it on the third
or fourth fast edge after scan_en falls; the constraints and the capture-mode
crossing row now say so.

Layout of the new netlist
-------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Seen
     - Fix
   * - first layout (bda2c050aad7), sign-off logic, timing, layout, decks
     - antenna: net3009 at bank 0 slice 1's csb1, ratio 4983 against 400 on
       met3; crossings: 1,415 unlisted in shift
     - an antenna stage after the ECO (below); the shift crossing rows
   * - the same layout after the antenna stage
     - net3009 routed again on met1 and met2; antenna, crossings, DRC and
       routing pass
     -
   * - second layout (ee2b2aa05b8c), the released RTL
     - the antenna stage lists no net; every check of the four groups passes,
       sdc open under its tool row
     -
   * - record run, own checks
     - the capture check's rule run failed at both corners: "the last shift
       edge opened u_descriptors.u_ram clk1, the pattern is meant to open
       none"
     - the pattern second selects a descriptor read on purpose (below)

The open router's antenna check, which sign-off runs, charged 186 um of met3
elsewhere on net3009 to the macro's 0.06 um2 of gate alone, because the net
reaches the macro's met3 pin from below; the place-and-route tool's check gave
147 and passed it. The antenna stage runs the open router's check on the
ECO's DEF, routes the nets that it fails again on met1 and met2 with the
place-and-route tool, and fails unless the open check then passes. On the
first layout it listed net3009 and left none.

The state before the capture check's last shift edge is the loaded state one
place along each chain. On the new chains queue 3's ring tail bit 4 stands
just ahead of bank 0 slice 0's write_last, which every rule load sets to 1, so
the pattern second selected a descriptor read that it did not expect. It now
selects one on purpose, and ``make check-capture-macros`` passes the rule
loads and fails the bad load at both corners.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_OPTIONS=--record`` on a9f619e::

    OPEN  sdc          32 of 35 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       4 of 4 items passed
    SIGNOFF OPEN chinaberry_fhi (not signed off): 30 passed; open: sdc; not applicable: rebuilt, levels, record

Every own check passed except the capture check, mended as above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.4
     - Release 2.3
   * - Setup, slow, func / capture / shift
     - +0.863 / +0.863 / +1.510 ns
     - +0.992 / +0.992 / +4.204 ns
   * - Hold, fast, every mode
     - +0.141 ns
     - +0.141 ns
   * - Cells, synthesized / placed
     - 21,881 / 28,406
     - 22,028 / 28,507
   * - Timed endpoints
     - 67,338
     - 58,257
   * - Power, workload, typical
     - 91.85 mW
     - 91.81 mW
   * - Static IR drop, VDD
     - 0.108%
     - 0.088%
   * - Clock pin slew, typical
     - 135.2 ps
     - 135.2 ps
   * - clk_core insertion with derate, skew
     - 3.610 ns, 0.610 ns
     - 3.539 ns, 0.563 ns
   * - Mutants caught, all / control
     - 28 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - Spare cells
     - 52 clusters, 678 cells
     - 53 clusters, 687 cells

The latest synthesized path now runs from the deadline check's staged key to
queue 1's late flag; on the layout it meets with the slack shown by the
timing group (the worst func path lies in the register file).

Robustness run
--------------

``make robustness THREADS=8`` on b6689ed's flow::

    layout           sign-off  clock  DEF sha256    routing stage (adjusted capacity)      ECO (raw capacity)
    kept             pass      pass   ee2b2aa05b8c  first 701, repair 449, electrical 372  round1 0
    perturbed_0.58   pass      pass   77771efa59ca  first 208, repair 298, electrical 254  round1 0
    perturbed_0.62   FAIL      pass   b974ef621222  first 398, repair 472, electrical 391  round1 0, round2 0, round3 0
    robustness: FAILED

The layout at 0.62 fails two checks::

    placement  taps: 27.6 um (at most 15), from u_descriptors.u_ram.u_read_gate.u_gate at (1140.8, 29.92) to a tap; 3 cells are too far
    clocks     slew/func/tt_025C_1v80: 150.39 ps (at most 150), u_rx_fifo.beat_keep[13]$_DFF_P_/CLK; 5 of 7964 pins over

Both stand in ``signoff/pending`` under the project's keys
``robustness-taps`` and ``robustness-clock-slew``; neither was mended in this
release. ``make neck-cut`` counts 387, 390 and 419 nets across the line at
the descriptor's top edge against 308 vertical tracks (``route-overflow``).

Not run or not checked
----------------------

The hold slack of the scan_en paths alone was not reported: a timer session
asked for the paths from scan_en at the fast corner ran out of its 20
minutes, so the figure above is the shift mode's worst hold over all paths.
The robustness run was not repeated on the released commit, whose flow
equals b6689ed's. An OCC simulation with test_occ_sel changing near the fall
of scan_en was not run.
