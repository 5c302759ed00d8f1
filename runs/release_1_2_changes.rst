Release 1.2 changes: enable checks, scheduler names, spare cells and the south tap
=====================================================================================

Release 1.1 left three things that a later fix needs: no static check on the
enables of the OCC clock selects, the scheduler's closed-line counts taken as
retimed by the sign-off's RTL comparison, and no spare cells. This record
covers the enable checks, the register names, the integration of the spare
cells (run record Spare cells holds the spare stage's own attempts on the
release 1.1 RTL) and the change to the clock tree that the integrated layout
needed. Every run is at the slow corner unless it says otherwise, with the
flow at eight threads; runs with another placement seed say so.

Enable checks at the clock selects
----------------------------------

With the arcs A2 to X and B2 to X of both clock selects disabled since release
1.1, a report of the routed layout of release 1.1 against the flow's
constraints found only the 12.2 ns bound from test_mode at A2 and B2 (slack
11.2 and 11.6 ns), and nothing in func, shift or capture. The timer infers no
gating check at an a22o cell, so review row C3 was wrong.

``constraints/occ_enables.sdc`` now sets a data check of each enable against
the clock beside it (B2 against B1, A2 against A1), setup to the rising edge and
hold to the falling edge. The timer takes a data check as zero-cycle: on the
first try the fast enable's setup was taken against the rising edge before the
latch opened (-7.86 ns) and its hold against the falling edge a period before
the launch (+13.04 ns). ``set_multicycle_path -setup 1`` and ``-hold -1`` on the
enable pins move them to the next rising edge and to the launching falling
edge, which gave +4.35 ns and +0.83 ns on the same layout. The sign-off's timer
reports them as data checks::

    slack  max  data check setup  0  4.367907  u_occ_core.u_clock_select.u_gate/B2  u_occ_core.u_enable_latch.u_latch/Q
    slack  min  data check hold   0  0.822507  u_occ_core.u_clock_select.u_gate/B2  u_occ_core.u_enable_latch.u_latch/Q

and its exceptions check notes the multicycle setting as one that needs the
project's proof or assertion. ``checks/occ_enable_watch.sv``, bound into the
OCC sweep bench, is that assertion: in the RTL run and the routed netlist runs
with SDF it counts every change of the four enables in test mode (512 of each
fast enable, 1,024 of each scan select) and fails on one that comes while the
clock beside it is high. With the 8 ns late fast enable of the OCC bad case it
reports ``occ enable: core B2 changed to 1 while its clock was 1``.

The clock report reads the slack of each check in every mode and corner, and
the flow's constraints at each corner for the scan select. Its bad case
``enable_check_cut.sdc`` (a false path to the core select's B2) gives exactly
the six missing-check faults of the slow corner.

Scheduler registers by name
---------------------------

Synthesis names the bits of the unpacked ``closed_count [3]`` as
``closed_count[q][b]``, while the RTL comparison flattens the array with queue 0
at the top. Without the retimed entry, on the release 1.1 layout::

    FAIL  rtl          4 of 6 items passed, 136 s
            fail registers: 1 of 7847 registers' next states differ from the RTL: u_scheduler.closed_held[0]
            note: 2 registers of the RTL have no partner: u_scheduler.closed_count[20], u_scheduler.closed_count[19]
            note: 2 registers of the final netlist have no partner: u_scheduler.closed_count[0][5], u_scheduler.closed_count[0][6]

As a packed ``[2:0][6:0]`` array both number queue q as bits 7q to 7q+6, and
with the retimed entry removed::

    PASS  rtl          6 of 6 items passed, 38 s
      registers: 7849 of 7849 registers' next states proved equal to the RTL

Synthesis gives the same netlist once the names are mapped (21,946 cells by
the sign-off's count), the bench and the equivalence run pass. The new names
change the order in which global placement takes the cells, so every layout
figure below moved with it.

The south tap
-------------

The first layout with the spare cells and the new names missed the insertion
target on clk_core::

    clock report: clk_core tree in func: derated insertion 3.834 over 3.8 at u_reg_file.gen_counter[4].value[4]$_DFF_PP0_/CLK,
      3.651 without derate, of which port and OCC 0.621, trunk 1.729, upper tree 0.873, lower tree 0.008, leaf 0.420

The south tap arrived 0.15 ns after the other three. Its net ran 3,107 um (star
length) to seven upper inverters, one of them at the egress opening in bank 1's
south band, 1.1 mm away through the east gap, so every sink of the south part
waited for that wire. The same layout without spare cells (names changed,
constraints of release 1.1) had 3.518 / 3.694 ns with an upper tree of 0.972 ns
over its budget, so the margin had gone with the placement, not with the
spares. The fix places that one inverter elsewhere; the tree keeps its
structure:

==========================================================  ================  =====  ======  ============  ========
Place of the upper inverters far from the tap               clk_core (ns)     Skew   Spread  Upper tree    Overflow
==========================================================  ================  =====  ======  ============  ========
at the centre of their loads (release 1.1 rule)             3.651 / 3.834     0.683  0.154   0.873         10
within 300 um of the tap, toward the loads (all far ones)   3.470 / 3.643     0.571  0.024   0.888         299
on the tap's lane above the descriptor (all outside spine)  3.481 / 3.655     0.587  0.043   0.899         294
on the tap's lane, the opening's inverter alone             3.524 / 3.700     0.576  0.031   0.906 FAIL    16
halfway to the tap, the opening's inverter alone (kept)     3.504 / 3.679     0.542  0.030   0.856         35
==========================================================  ================  =====  ======  ============  ========

Moving the inverters of the groups in the east gap and in the channels made
their wires fan out through the mouths of the gaps beside the descriptor, and
global routing there rose to about 300 tracks over capacity. The kept rule
moves only the inverter of the opening, which then stands in the east gap, and
its wire crosses the mouth once, as the tap's wire did before.

Noise of a run
--------------

Global-route overflow is the figure that moves most with the placement. Runs
of the same inputs with the global placer's seed changed, or with one small
change to the tree or the constraints, to global routing:

==============================================================  ============  ======  ======
Inputs                                                          Default seed  Seed 2  Seed 3
==============================================================  ============  ======  ======
release 1.1 (run record Spare cells)                            14            8       7
new names, constraints of release 1.1, no spares, old tree      275           not run not run
new names, enable checks, spares, release 1.1 tree rule         10            76      13
the same, opening's inverter beside the tap                     16            36      not run
the same, opening's inverter halfway (kept)                     35            357     not run
the same, flow's input hold repaired 0.15 ns early              322           71      not run
==============================================================  ============  ======  ======

At about 300 tracks the overflow sits at the two upper corners of the
descriptor, where the first row channel of each column and the gap beside the
descriptor meet, and detailed routing still ends with no violation. Four
changes tried on the tree rule's 294-track layout left it there: the strip
above the descriptor at 45 um (294) and 60 um (282), a placement density of
0.55 (364), and no met1 held back in the channels (270).

Seed 2 of the kept inputs also missed hold at the fast corner on
``sym_time[6]`` to ``u_scheduler.u_deadline.time_pin[6]`` (-0.040 ns, three
endpoints): the register stands 0.146 ns behind the mean arrival that the
budget counts from, and the flow saw it closer. Repairing the flow's input hold
against inputs 0.15 ns early (last row above) took the default placement to
322 tracks and was not kept.

A spare mix for two fixes with reset flops
------------------------------------------

The review (design review rows E3 to E10) found that a cluster of one
sdfrtp_1 and one xor2_1 cannot hold a field bit together with a count bit,
since most count bits have a reset. A mix with two sdfrtp_1 and two xor2_1 (16
cells, 672 in all) was laid out from the same placement, since the spare
stage locks every other cell:

====================================  ==================  ==================
Figure                                14 cells (kept)     16 cells
====================================  ==================  ==================
clk_core insertion, raw / derated     3.504 / 3.679 ns    3.437 / 3.609 ns
clk_core skew                         0.542 ns            0.469 ns
global-route overflow                 35 tracks           12 tracks
slew at the slow corner               within 1.5 ns       1.551 ns at one buffer input
the same, 30% repair margin           not run             2.216 ns at another
====================================  ==================  ==================

Both misses are the input of a load_slew buffer in the chain from the east gap
into the spine, whose wire detailed routing lengthened after global routing had
judged it. No stage repairs a routed layout yet, so the 16-cell mix is not in
this release, and the section says which pairs of fixes take their second flop
or gate from the next cluster.

Before and after
----------------

Release 1.1 from its run record; release 1.2 from ``make signoff THREADS=8`` at
commit 6bda18b (sign-off, clock report, floorplan check, OCC simulation):

==================================================  ==========================  ==========================
Figure                                              Release 1.1                 Release 1.2
==================================================  ==========================  ==========================
clk_core insertion, func and capture, raw / derated 3.488 / 3.663 ns            3.504 / 3.679 ns
clk_core skew, tap spread                           0.587, 0.123 ns             0.542, 0.030 ns
clk_eth insertion, raw / derated, skew              3.039 / 3.191, 0.471 ns     2.996 / 3.145, 0.398 ns
setup, func and capture: slow, typical, fast        +0.727, +3.276, +4.171 ns   +0.897, +2.937, +3.913 ns
setup, shift: slow, typical, fast                   +4.031, +4.943, +5.258 ns   +4.158, +5.009, +5.296 ns
hold, func and capture: slow, typical, fast         +0.485, +0.216, +0.097 ns   +0.362, +0.144, +0.060 ns
hold, shift: slow, typical, fast                    +0.485, +0.216, +0.104 ns   +0.493, +0.210, +0.108 ns
TNS, every mode and corner                          0                           0
enable checks, fast enable: setup slow, hold fast   not checked                 +4.55 / +0.19 ns (core), +4.91 / +0.18 ns (eth)
enable checks, scan select (flow's constraints)     not checked                 +1.95 ns setup slow, +2.09 ns hold fast
clock pin slew, typical corner                      136 ps                      147 ps (limit 150)
global-route overflow                               14 tracks                   35 tracks
DRC, LVS, antennas, router                          0, clean, 0, 0              0, clean, 0, 0
static IR drop, VDD / VSS                           0.070% / 0.038%             0.056% / 0.036%
power on the workload                               118 mW                      119 mW
utilization, placed (project's rule)                43.8%                       44.4%
standard cells, synthesized / routed                21,946 / 26,865             21,946 / 27,792 (588 spares)
RTL comparison                                      7,843 registers, retimed    7,849 registers, by name
==================================================  ==========================  ==========================

Setup improved with the new placement. Hold at the fast corner is 0.037 ns
lower, on the ``sym_time`` inputs, and clock pin slew at the typical corner is
11 ps higher, at ``u_reg_file.base[1][6]`` behind a clock gate copy. Global-route
overflow is 21 tracks higher. The seed runs above show that this placement
family moves each of them by more than that, but the release 1.1 RTL did not,
so these three are listed as losses, not as noise.

What failed or went unchecked
-----------------------------

- Global-route overflow is not back to 14 tracks, and a small change of the
  placement can take it to about 300 at the descriptor's upper corners; the
  floorplan at those corners was not changed.
- The flow does not hold the sym_time input hold margin: one seed of the kept
  inputs misses it by 0.040 ns. The release layout keeps +0.060 ns.
- The upper tree of the latest clk_core sink is 0.856 ns of its 0.9 ns budget.
- No metal-only fix was made on this layout; the steps in the integration
  notes are untried.
- The flow has no repair stage on the routed database, which the 16-cell mix
  needed for one detoured net.
