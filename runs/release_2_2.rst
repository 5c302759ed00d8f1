Release 2.2: closure that holds when the placement moves
========================================================

Release 2.2 is a new layout of release 2.0's RTL with release 2.1's pins,
pin shapes, pin order and outline, so a top level wired to release 2.0 or 2.1
takes it unchanged. Release 2.1 met its clock target on the kept layout and
missed it on one of the two perturbed placements: clk_core insertion with the
late derate was 3.683 ns on the kept layout, 3.758 ns at placement density
0.58 and 3.800 ns at 0.62, against 3.8 ns, and hold stood at +0.075 ns at the
fast corner. Release 2.2 builds the kept flow and the same flow at 0.58 and
0.62, judges all three by every sign-off check of the logic, timing, layout
and decks groups and by the clock report at 3.7 ns (``make robustness``), and
changes the tree where the swing came from. Every run of the three layouts is
at eight threads.

The figures of the kept layout come from ``make signoff THREADS=8
SIGNOFF_OPTIONS=--record`` on commit 9a7f1e5 (SIGNOFF PASS, 31 checks and the
record written, every own check passing) and those of the three layouts from
``make robustness THREADS=8`` on the same commit. The kept layout's final DEF
has sha256 e1c2bbebcd6c... Every figure below names its run where it comes
from another.

.. image:: layout.png
   :width: 480

Clock tree
----------

The swing between layouts was routed clock wire. In release 2.1 the sinks of
bank 1's south band (the egress of slice 0, bank 1 slice 0's read port
registers and spares) hung below the south tap of the fork, and their upper
inverters fed them through the east gap beside the descriptor, where global
routing is over capacity on every layout. Those two nets ran 972 and 1,237 um
on the kept layout, and on an earlier layout the same branch ran 2,360 um
against 973 um planned. On the perturbed layouts the latest clk_core sinks
were egress registers of that branch (u_tx.g_skid[1].entry_word[0] at 0.58,
u_tx.g_skid[2].entry_word[22] at 0.62), with 0.860 and 0.924 ns of upper tree
against 0.808 ns on the kept layout's latest sink.

Those sinks now take a band leg of their own (specification, Clock
structure). A clkbuf_4 beside clk_core's clock select starts it, so that its
load stays off the trunk, and four clkinv_16 carry it along the south lane
under the descriptor, on the trunk's rule, to the centre of its 86 to 91
sinks. Its sinks lie close together and arrive about 0.65 ns early at the clock
stage, so clock delay cells go in ahead of the leg's tap until the mean
arrival of its sinks stands 0.2 ns after the other sinks' at the placement
estimate. A first form of the leg took its input from the trunk's first net,
which slowed every tap by 0.04 to 0.06 ns (insertion 3.711 ns with the derate
on the kept layout), and a first balance on the means alone left the leg's
sinks 0.2 ns early against the others in the routed tree (skew 0.634 to
0.678 ns); the buffer at the select and the offset of 0.2 ns came from those
two runs.

The leg routes almost exactly as placed on every layout, because its nets run
along the strip under the descriptor and the foot of the east gap, not through
the gaps:

.. list-table::
   :header-rows: 1

   * - Layout
     - Band leg from the select to its tap, routed (um)
     - Nets of the leg: routed against planned (um)
     - Delay cells
     - tx_tdata[0]'s register: port and OCC, trunk, upper, lower, leaf (ns)
   * - kept
     - 1,400 (1,416 planned)
     - 583 / 591, 459 / 468, 328 / 322
     - clkdlybuf4s18_2, clkbuf_4
     - 0.650, 1.837, 0.409, 0.002, 0.378 (3.276)
   * - density 0.58
     - 1,395 (1,412 planned)
     - 582 / 590, 463 / 472, 318 / 321
     - clkdlybuf4s18_2, clkbuf_4
     - 0.655, 1.839, 0.405, 0.002, 0.401 (3.302)
   * - density 0.62
     - 1,394 (1,417 planned)
     - 573 / 580, 466 / 474, 328 / 331
     - clkdlybuf4s18_2
     - 0.654, 1.733, 0.417, 0.001, 0.346 (3.151)

The routed lengths are the sums of each net's wire segments in the final DEF,
the planned lengths the half perimeter of the placed cells' origins, and the
segments are the clock report's at the slow corner without derates. The
register of tx_tdata[0] is one of the report's two named sinks.

The clock report lists 31, 31 and 32 tree nets routed over 500 um on the three
layouts. The two-pin nets among them route within 4% of their planned length:
the trunk's first net (1,394 um, 1.00), the branches of the read gates at the
two south corners (1,251 and 1,268 um on the kept layout, 1.01 and 1.04) and
the leg's first net. The nets above 1.3 times their planned length are taps'
nets and branch inverters' nets of 8 to 14 loads, whose tree is longer than
the half perimeter of its pins (kept: clk_core_trunk_1_0_net, 1,011 against
609 um; 0.58: clk_core_branch_0_0_9_net, 753 against 357 um; 0.62:
clk_core_branch_0_0_7_net, 744 against 343 um).

With the band on a leg of its own the latest sinks moved into the spine, below
the second and third taps. Their upper trees carried the wire of the upper
inverters that stood in the channels' openings: release 2.1 had them at the
centre of their loads, up to 400 um from the tap, and the four taps drove 886
to 1,222 um of wire. Those inverters now stand at the spine's edge at the height of
their loads, as does any upper inverter whose loads lie outside the spine
above the descriptor (one drives the band above bank 1 slice 3), and the taps
drive 926 to 1,056 um on the kept layout. The two SRAM read gates in bank 1's
south band (bank 1 slice 0's and the descriptor's) keep their branches from
the spine, as every port gate does, and those branches still cross the east
gap (review row T1). In one pair of runs that differed in that alone, the latest clk_core
sink came 0.065 ns earlier on the kept layout (3.682 to 3.617 ns with the
derate) and 0.081 ns earlier at 0.58 (3.719 to 3.638 ns). The same change
takes the upper inverters out of the openings (review row V13).

Other changes of the tree were tried on the kept layout and at 0.58 and not
kept, each judged by the clock report at 3.7 ns on its own build at four
threads:

.. list-table::
   :header-rows: 1

   * - Change against the kept tree
     - clk_core with derate, skew (ns)
     - Why not kept
   * - leaves balanced from 0.4 ns ahead of the latest sink, not 0.5
     - 3.688, 0.661; 3.700, 0.693
     - no gain in skew; the earliest sinks were the band's
   * - trunk rule of triple width and spacing
     - 3.754, 0.701; 3.780, 0.708
     - the wider wire added more capacitance than it took resistance
   * - five taps
     - 3.732, 0.728; 3.722, 0.728
     - the fork's load grew more than the taps' fell
   * - six taps
     - 3.672, 0.888; 3.750, 0.957
     - skew over 0.7 ns
   * - branch inverters of 12 loads, not 16
     - 3.573, 0.489; 3.578, 0.477; 3.660, 0.595 at 0.62
     - worse at 0.62, the layout that sets the margin
   * - leaves of 24 registers, upper inverters of 4 loads
     - 3.592, 0.601; 3.664, 0.673
     - no gain, and the flow at 0.62 failed in the ECO stage

Write mask
----------

The first run of the new tree at density 0.62 stopped in the ECO stage:
after three rounds eight write-mask pins of bank 1 slices 0 and 1 stood at
1.80 ns of slew at the slow corner, over the sign-off's 1.5 ns. The write mask
is one net into 20 pins of five macros (the first two rows of both banks and
the descriptor), which one buf_16 beside its driver at (703, 1,287) um drove
over 2,673 um of wire; the ECO stage sizes drivers up, and none is larger.
Each net into more than eight macro pins below the spine now takes a buf_16
for each macro, all beside the driver, and the write mask is the only such
net. The ECO stage then ends within the sign-off's 1.5 ns on every layout,
with no pin over its own 1.2 ns on the kept layout and at 0.58, and one pin
between the two at 0.62.

ECO stage and hold
------------------

The ECO stage's hold margin is 0.12 ns, where it was 0.05 ns. Release 2.1's
stage read 0.083 ns of hold at the fast corner on the layout on which the
sign-off read 0.075 ns, and since the placement's repair already held 0.1 ns,
the stage changed nothing for hold. With 0.12 ns the stage adds hold buffers
on the routed database and routes their nets again:

.. list-table::
   :header-rows: 1

   * - Layout
     - Hold buffers added
     - Cells resized
     - Drivers sized up for slew
     - Nets routed again
     - Stage's hold at the fast corner before, after (ns)
   * - kept
     - 496
     - 29
     - 2
     - 863
     - +0.093, +0.143
   * - density 0.58
     - 572
     - 39
     - 2
     - 1,082
     - +0.104, +0.142
   * - density 0.62
     - 352, and 2 diodes
     - 18
     - 2
     - 680
     - +0.109, +0.148

Each stage ended its detailed routes with no violation and no antenna fault.
On the kept layout the stage also added one antenna buffer (antbuf5419,
buf_6).
At 0.62 one pin stayed between the stage's slew limit of 1.2 ns and the
sign-off's 1.5 ns after three rounds, which the stage accepts and reports. The
hold buffers are small (mostly clkbuf_1), about 1.7% of the routed cells on
the kept layout.

Hold at an SRAM pin is an estimate: the fast corner uses the macros' typical
view, derated by 10%.

Antenna check and the SRAM abstracts
------------------------------------

The first robustness run failed the layout at density 0.58 on one net,
macro_drive26, the buffer that drives din0[12] of bank 0 slice 0 and, through
rebuffer2973 (clkbuf_4), that of bank 1 slice 0: the sign-off's antenna check
read a side-area ratio of 5,163.8 on met4 at rebuffer2973/A against 4,199.5,
where the flow's own check on the same layout read 4,035.5 and passed. The
flow reads run-time copies of the SRAM abstracts in which each input pin has
an antenna gate area of 0.06 um2, so that nets into macro pins are repaired
at all; the sign-off read the kit's abstracts, which have none, and counted
the two din0 pins as no gate. The sign-off configuration now names the
run-time copies under each macro, as the sign-off's own notes on sky130 advise,
so the check and the repair count the same gates. This makes the check
judge the nets that reach only macro pins, which it could not before, and
counts the macros' gates on nets that also reach a cell, which lowers their
ratio. With the copies named, the layout at 0.58 passes (``signoff run --only
antenna,macros``, 1 of 1 and 11 of 11 items), and so do the other two.

Robustness run
--------------

``make robustness THREADS=8`` on commit 9a7f1e5 built the three
layouts side by side, each in a folder of its own, and ran the sign-off's
logic, timing, layout and decks groups on each into ``build/robustness/NAME``,
one at a time, then the clock report at 3.7 ns into the same folder. The
target checks that the DEF, GDS and netlist that each sign-off run read are
that layout's (report.json's inputs against the files' sha256), fails on any
check that did not pass, and prints overflow without judging it.

The target's summary::

    layout           sign-off  clock  DEF sha256    routing stage (adjusted capacity)      ECO (raw capacity)
    kept             pass      pass   e1c2bbebcd6c  first 558, repair 395, electrical 365  round1 0
    perturbed_0.58   pass      pass   a5164291ed1c  first 864, repair 577, electrical 470  round1 0
    perturbed_0.62   pass      pass   942427be7ebe  first 283, repair 370, electrical 368  round1 0, round2 0, round3 0
    robustness: every layout passed

Each sign-off run passed all 23 checks of the four groups (SIGNOFF PARTIAL,
since the function group and the record were left out), read its own layout's
DEF, GDS and netlist and release 2.0's DEF as the frozen start (4 of 4, no
change), and the clock report passed at 3.7 ns on each:

.. list-table::
   :header-rows: 1

   * - Figure
     - kept (0.60)
     - density 0.58
     - density 0.62
   * - clk_core insertion raw, with derate; skew, func and capture (ns)
     - 3.412, 3.582; 0.545
     - 3.473, 3.646; 0.538
     - 3.457, 3.630; 0.612
   * - clk_eth insertion raw, with derate; skew, func and capture (ns)
     - 2.852, 2.995; 0.239
     - 2.842, 2.984; 0.202
     - 2.821, 2.962; 0.236
   * - latest clk_core sink
     - u_match.gen_entry[11].eaxc[2], second tap from the north
     - u_match.gen_entry[10].eaxc[5], same tap
     - u_scheduler.fetch_index[3][0], south tap
   * - tx_tdata[0]'s register: port and OCC, band leg, upper, lower, leaf
       (ns)
     - 0.650, 1.837, 0.409, 0.002, 0.378
     - 0.655, 1.839, 0.405, 0.002, 0.401
     - 0.654, 1.733, 0.417, 0.001, 0.346
   * - rx_tdata[0]'s first register: port and OCC, trunk, upper, lower,
       leaf (ns)
     - 0.644, 1.294, 0.483, 0.005, 0.316
     - 0.636, 1.303, 0.478, 0.001, 0.319
     - 0.649, 1.274, 0.467, 0.004, 0.316
   * - worst setup, slow corner, func / capture / shift (ns)
     - +1.167 / +1.167 / +4.217
     - +1.014 / +1.014 / +4.222
     - +0.861 / +0.861 / +4.219
   * - worst hold, fast corner, func / capture / shift (ns)
     - +0.140 / +0.141 / +0.141
     - +0.141 / +0.141 / +0.141
     - +0.146 / +0.146 / +0.146
   * - power on the workload (mW)
     - 92.02
     - 92.52
     - 92.11
   * - worst clock pin slew, typical corner (ps)
     - 138.0
     - 135.1
     - 135.2
   * - placed cells
     - 28,574
     - 28,704
     - 28,415
   * - global-route overflow, first / repair / electrical (tracks, adjusted
       capacity)
     - 558 / 395 / 365
     - 864 / 577 / 470
     - 283 / 370 / 368
   * - ECO stage's incremental routes (tracks, raw capacity)
     - 0
     - 0
     - 0, 0, 0

Setup is the worst over every corner in each mode, which the slow corner
sets. The earlier run of the same target on commit dfadcb9, before the
antenna change above, failed the layout at 0.58 on its antenna check alone::

    robustness perturbed_0.58: FAIL  antenna      0 of 1 items passed, 59 s
    fail nets: 1 nets break an antenna rule: macro_drive26 on met4 at rebuffer2973/A (ratio 5163.83, at most 4199.48)
    robustness: FAILED

Global-route overflow is against the routing stage's adjusted capacity (the
router's capacity after the flow's layer shares, channel share and opening
weights). The ECO stage's incremental routes count against the raw capacity,
and their zero is not comparable with the routing stage's figures.

Nets across the descriptor's top edge
-------------------------------------

``make neck-cut`` now reads the capacity and usage of every gcell of its row
from the router's grid: the blocked share of each gcell from the routing
stage's first route made again on its input with the stage's own settings,
the usage from the route that the stage saved. On release 2.1's kept layout
it gives 308 tracks, as the congestion report did, with a usage of 348 in the
saved route (359 in the repair report, one route earlier). It gives a figure
on any layout and stops without its grid or with a gcell of the row missing
(``make neck-cut-bad``).

.. list-table::
   :header-rows: 1

   * - Layout
     - Nets with pins on both sides of the line
     - West gap: capacity, usage
     - East gap: capacity, usage
   * - kept
     - 403
     - 138, 160
     - 170, 192
   * - density 0.58
     - 402
     - 138, 161
     - 170, 196
   * - density 0.62
     - 406
     - 138, 160
     - 170, 194

The kept layout has six more crossing nets than release 2.1's 397: eight more
on bank 1's first two rows and seven more on bank 0's, where the write mask's
buffers for each macro now run, six fewer on both banks' rows, five fewer on
the tx ports and two more on other cells. The limit of the neck stands as
release 2.1's run record gives it.

Sign-off of the kept layout
---------------------------

``make signoff THREADS=8 SIGNOFF_OPTIONS=--record`` on commit 9a7f1e5 used
the kept layout of the robustness run as built (its stamps matched) and took
39 minutes, the sign-off command and every own check included::

    PASS  frozen       4 of 4 items passed, 134 s
    PASS  antenna      1 of 1 items passed, 240 s
    PASS  slack        66 of 66 items passed, 485 s
    PASS  lvs          11 of 11 items passed, 566 s
    PASS  drc          3 of 3 items passed, 619 s
    PASS  power        6 of 6 items passed, 637 s
    PASS  clocks       24 of 24 items passed, 740 s
    PASS  faults       4 of 4 items passed, 313 s
    SIGNOFF PASS chinaberry_fhi: 31 passed; not applicable: rebuilt, levels, record

The record was written to ``runs/signoff.csv`` by this run, so its check had
nothing to compare. Among the own checks, the clock report passed at the
requirements' 3.8 ns, the reset report gave the core reset's latest arrival at
3.443 ns (recovery slack 8.267 ns slow, removal 0.445 ns fast), the capture
through the macros passed its rule loads and failed its bad load at both
corners, the OCC simulations passed at both corners and on the RTL, scan
shift passed on eight chains of 979 and 980 flops, and the spare check found
the committed table to be the layout's.

Release 2.1 against release 2.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - clk_core insertion raw, with derate; skew (ns)
     - 3.508, 3.683; 0.539
     - 3.412, 3.582; 0.545
   * - clk_eth insertion raw, with derate; skew (ns)
     - 2.844, 2.986; 0.266
     - 2.852, 2.995; 0.239
   * - clk_core with derate at densities 0.58 and 0.62 (ns)
     - 3.758, 3.800
     - 3.646, 3.630
   * - perturbed layouts through the sign-off's logic, timing, layout and
       decks groups
     - not run
     - 23 of 23 checks on each
   * - setup, slow, func / capture / shift (ns)
     - +0.981 / +0.981 / +4.217
     - +1.167 / +1.167 / +4.217
   * - hold, fast, func / capture / shift (ns)
     - +0.075 / +0.075 / +0.096
     - +0.140 / +0.141 / +0.141
   * - power on the workload (mW)
     - 91.909
     - 92.018
   * - worst clock pin slew, typical (ps)
     - 140.2
     - 138.0
   * - port registers from the mean arrival, clk_core, slow (ns)
     - 0.379
     - 0.399
   * - core reset: latest arrival, recovery slow / removal fast (ns)
     - 3.565, 8.316 / 0.471
     - 3.443, 8.267 / 0.445
   * - global-route overflow, first / repair / electrical (tracks, adjusted
       capacity)
     - 245 / 334 / 268
     - 558 / 395 / 365
   * - nets across the descriptor's top edge, against 308 tracks
     - 397
     - 403
   * - ECO stage: hold buffers, cells resized, nets routed again
     - 0, 3, 6
     - 496, 29, 863
   * - spare cells, share of the routed cells
     - 678, 2.41%
     - 678, 2.37%
   * - cells after synthesis, in the routed layout
     - 22,028, 28,134
     - 22,028, 28,574
   * - wire length (mm)
     - 2,104
     - 2,101
   * - IR drop, VDD (%)
     - 0.176
     - 0.092
   * - coverage, mutants
     - 100% / 100%, 27 of 30, 20 of 20
     - 100% / 100%, 27 of 30, 20 of 20

Release 2.1's figures are from its run record. The first global route ends
further over the adjusted capacity than release 2.1's; it moves by hundreds
of tracks between runs that differ only in the clock tree (211 to 634 tracks
on the kept flow in this work), and detailed routing ends clean.

What failed or went unchecked
-----------------------------

- Global routing ends over the adjusted capacity on all three layouts, the
  listed limit of the neck (``signoff/pending``, ``route-overflow``).
- Two SRAM read gates of bank 1's south band keep their clock branches
  through the east gap (review row T1), and the band leg's balance rests on
  an offset set from this work's runs, with a one-sided stop (row T2).
- The segment budgets add up to 3.7 ns without derates only; no set that
  adds up to 3.7 ns with the derate covers the three layouts.
- The experiments of the clock tree section ran at four threads on builds of
  their own and were judged by the clock report alone, not by the sign-off.
- Hold at the SRAM pins is read on the macros' typical view, so the 0.386 to
  0.446 ns there is an estimate.
- The gate enables' setup and hold are held by the sign-off's slack check and
  were not broken out by kind.

History of the releases
-----------------------

RTL freeze was declared at commit 5338067: 21,948 cells after synthesis. Two
changes followed before release 1.2: the OCC's clock select (commit 22616e7)
and the scheduler's counts as a packed array (commit 5668d03, names alone).
Release 1.2 (commit b1f7548) took every bounds write, and release 1.3 (commit
b15d207) is release 1.2 with the refusal of bounds writes and its STATUS
flags made in metal from the spare cells. Release 2.0 (commit fb57d9d)
changes the RTL for two reasons: the refusal of bounds writes and its flags,
for the interface of release 1.3 (design review row B1), and the macro port
clock gates with the banking by line bit 9, for the power on the workload
(run record Power split of release 1.3, design review row S1). Release 2.1
(commit d1f862a) is a new layout of release 2.0's RTL with release 2.0's
pins: channels without cells, reset trees, spare clusters within reach of
every register, the capture through the macros simulated and a post-route ECO
stage (run record Release 2.1: a pin-compatible layout). Release 2.2 changes
no RTL and keeps release 2.1's pins. The outline is 1,872 x 1,848 um (core
1,861.6 x 1,836.0 um, aspect 1.01). Release 1.1 (commit b047100) and release
1.0 (commit 8269dd0) also build from their commits.

Known weaknesses
----------------

The segment budgets of the clock report add up to 3.7 ns without derates, so
a sink within every budget is not thereby within the 3.7 ns bar with the
derate; the bar is judged on every sink. The band leg's delay cells are
chosen at the clock stage from the placement estimate with an offset of
0.2 ns that three runs of this work set; a layout on which the estimate's
bias differs would place the band's sinks earlier or later against the others.
Global routing and the first route in particular move with small changes
(the first route of the kept flow ended between 211 and 634 tracks over in
runs that differed only in the clock tree), so a change of the flow needs its
robustness run again.

Carried from earlier releases: the bench cannot place a bounds write exactly
in the admission or release cycle from the ports, so the cycle-exact cases
rest on the equivalence of the layout with the RTL; a capture pattern that
observes the macros must load 1 into the 18 last-cycle registers, which the
capture simulation shows and the integration notes state; the macro power
saving of release 2.0 is an estimate; the SRAM macros have a typical view
only, so every timing and power figure through them is an estimate, timing
derated by 10%; IR drop is computed with ideal supplies at the met5 pins;
scan_en and test_mode are constants in every sign-off mode, so the scan
select's enable check runs in the flow's constraints and the clock report
only; the enable checks rest on a multicycle setting, which the OCC
simulation's enable watch stands for; the OCC simulation observes one
register clock pin in each fast domain and leaves the first register of each
chain out of its timing-check judgement; the Murphi models cover two queues
with small regions. The sign-off counts three mutants as survivors, each
answered outside the command since the testbench is locked: the scheduler's
lead-flag constant, which ``make prove-lead-mutant`` proves to change nothing
at the scheduler's ports; clk_scan stuck at the register clock mux, which
``make catch-reg-clock-mutant`` catches with the mux's own bench; and
``read_last`` inverted in one buffer macro's wrapper, which changes only the
closing edges that the macro's behavioural model cannot show, and which ``make
catch-closing-mutant`` catches with the wrapper's assertions on the workload.
