Release 2.0: power on the workload
==================================

Release 2.0 is a new implementation of the block with release 1.3's function
in its RTL and two changes for power: each SRAM port is clocked through a gate
of its own, enabled by its select in this cycle or the last one, and buffer
lines are banked by line bit 9 (specification, Macro port clocks). The tree
below the taps is then sized from its loads (specification, Clock power). The
goal is power on the workload at most 100 mW, against release 1.3's 118.8 mW,
with every other target held. Every run is at eight threads. The figures of
the kept layout come from ``make signoff THREADS=8 SIGNOFF_OPTIONS=--record``
on commit 0be54a5 (the flow of the release, whose final DEF has sha256
c62c9cb2eb1a...), and its own checks. The same layout was built and signed off
once before, as ``build/size8``, with the same figures.

.. image:: layout.png
   :width: 480

First layout
------------

The RTL of release 2.0 synthesized to 22,028 cells with 7,848 registers,
against 22,863 cells and 7,830 registers for the patched RTL of release 1.3 by
the same script. The 18 last-cycle registers are new; the difference in cells
was not traced. The first layout, with the port gates in the
leaf buffers' places and no sizing, drew 94.1 mW and passed every check of
sign-off but the record, electrical and DRC::

    fail slew/func/ss_100C_1v60: 2 pins over; worst antbuf4767/A 2.031 ns (at most 1.5), max_cap905/X 1.996 ns (at most 1.5)
    fail rule/m4.7: 2 of 'm4.7 : min. m4 holes area : 0.2um²' at (1870.97, 1390.55) in chinaberry_fhi, (1870.97, 907.15) in chinaberry_fhi

The hole is a 0.3 um square inside one net's own met4 jog beside an east pin,
and the slew is a repair buffer that routing left on a long net. Neither came
back on the later layouts, and the flow was not changed for them. Its hold at
the fast corner was +0.036 ns on sym_time, below release 1.3's +0.060 ns. Its
own clock report failed: clk_eth skew 0.645 ns against 0.5 ns, and the upper
tree of the latest clk_eth sink 0.956 ns against its 0.9 ns budget.

Clock tree
----------

The clk_eth reset synchronizer stands beside its port at the south-west
corner, in bank 0's south band, 1.8 mm from the other clk_eth registers (in
release 1.2 it stood in the spine). Its branch joined an upper inverter with
four branches near the tap, which then drove 1.8 mm of wire, and every sink
below that inverter came late. A branch more than 1.5 mm from its tap now gets
an upper inverter of its own. Three other attempts were not kept:

.. list-table::
   :header-rows: 1

   * - Layout
     - clk_core insertion / derated / skew (ns)
     - clk_eth insertion / derated / skew (ns)
     - Outcome
   * - first layout, no sizing
     - 3.561 / 3.739 / 0.541
     - 3.265 / 3.428 / 0.645
     - clk_eth skew over
   * - sized, any sink up to its clock's latest
     - 3.448 / 3.620 / 0.558
     - 3.142 / 3.299 / 0.565
     - clk_eth skew over; the placement estimate let clk_eth sinks slip to
       the latest, so a sink may now move at most 0.05 ns
   * - reset synchronizer held in the spine by a placement region
     - 3.652 / 3.834 / 0.809
     - 2.998 / 3.148 / 0.483
     - the shifted placement gave the south tap 43 branches and two more
       inverter levels; insertion and skew over
   * - the same, with one more load on each upper inverter in place of the
       two levels
     - 3.723 / 3.909 / 0.873
     - 2.992 / 3.142 / 0.483
     - tap spread 0.224 ns over its 0.2 ns budget; insertion and skew over
   * - upper inverters limited to 800 um across
     - 3.441 / 3.613 / 0.561
     - 3.123 / 3.279 / 0.597
     - the limit split the tap's other branches into inverters of one or two
       branches, which came early; skew over
   * - a branch beyond 1.5 mm gets its own upper inverter (kept)
     - 3.449 / 3.621 / 0.561
     - 3.031 / 3.182 / 0.465
     - pass

The rule of one more load per upper inverter where two levels would otherwise
follow stays in the tree script; the kept layout does not need it.

Power steps
-----------

Each step is the sign-off's power figure (``--only power``) on a layout of its
own. The steps of the sizing were built with the kept flow and
``CLOCK_SIZE_KINDS`` set to the kinds up to that step.

.. list-table::
   :header-rows: 1

   * - Step
     - Power (mW)
     - Change (mW)
     - Kept
   * - release 1.3 (sign-off of b15d207)
     - 118.8
     -
     -
   * - port gates and banking by line bit 9, no sizing
     - 94.2
     - -24.6
     - yes
   * - clock gates sized (960 to sdlclkp_2, 78 to sdlclkp_1)
     - 93.5
     - -0.7
     - yes
   * - leaf buffers sized (107 of them, to clkbuf_2, 4 or 8)
     - 92.4
     - -1.1
     - yes
   * - branch inverters sized (71 of them; no upper inverter could shrink)
     - 91.7
     - -0.8
     - yes
   * - enable cells moved into the spine at the gate's place after global
       placement (an earlier flow, with sizing)
     - 91.2
     - -0.5
     - no: review rows R1 and R2, 2.2 ns less setup on a far enable
   * - gates of one or two registers (60 copies of the egress's gates)
       replaced by enables on their registers
     - not built
     - at most -0.2, estimated from the gates' own power
     - no

Before and after
----------------

Power by group from ``scripts/power_split.py`` on the two sign-off runs
(``make power-split POWER_RUN=build/signoff/chinaberry_fhi
POWER_BEFORE=`` release 1.3's run). The macro figures are estimates: the views'
clock-pin energy ignores chip select, so the saving in silicon is smaller. The
45.0 mW that the sign-off counts at 5 mW a macro is the same in both.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.3 (mW)
     - Release 2.0 (mW)
   * - buffer macros, port 0 (estimate)
     - 18.2
     - 7.1
   * - buffer macros, port 1 (estimate)
     - 18.3
     - 7.1
   * - descriptor macro, ports 0 and 1 (estimate)
     - 3.2
     - 0.1
   * - macros at 5 mW each
     - 45.0
     - 45.0
   * - clock tree
     - 11.7
     - 10.1
   * - clock gates
     - 4.2
     - 4.0
   * - registers
     - 10.1
     - 10.1
   * - buffers
     - 6.0
     - 6.1
   * - logic
     - 2.2
     - 2.1
   * - standard cells together
     - 34.2
     - 32.5
   * - total
     - 118.8
     - 91.7

Each buffer macro port now sees 1.10 to 1.13 clock edges a cycle in bank 0 and
0.42 in bank 1, against 2.00 in release 1.3, while the ports of bank 0 are
selected in 54% of the cycles and those of bank 1 in 20% (the workload's queue
regions lie mostly in bank 0). A run of selects lasts 21 to 57 cycles, so the
closing edges add little. The descriptor's ports see 0.07 and 0.01 edges a
cycle.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 2.0
   * - Power on the workload
     - 118.8 mW
     - 91.7 mW
   * - clk_core insertion / with derate / skew, func and capture
     - 3.505 / 3.681 / 0.542 ns
     - 3.449 / 3.621 / 0.561 ns
   * - clk_eth insertion / with derate / skew, func and capture
     - 2.996 / 3.146 / 0.397 ns
     - 3.031 / 3.182 / 0.465 ns
   * - Far clk1 pins, with derate (bank 0 and bank 1 slice 0)
     - 3.507 / 3.460 ns
     - 3.545 / 3.504 ns
   * - Worst clock pin slew, typical corner
     - 148.0 ps
     - 128.4 ps (``u_tx.g_skid[2].entry_word[8]``)
   * - Setup, slow corner, func / capture / shift
     - +0.897 / +0.897 / +4.158 ns
     - +1.263 / +1.263 / +4.127 ns
   * - Hold, fast corner, func / capture / shift
     - +0.060 / +0.060 / +0.108 ns
     - +0.106 / +0.112 / +0.112 ns
   * - Hold on sym_time, fast corner
     - +0.060 ns
     - +0.131 ns
   * - Cells synthesized / placed
     - 21,946 (release 1.2) / 27,792
     - 22,028 / 27,865
   * - Global-route overflow
     - 35 tracks
     - 521 tracks
   * - Registers farther than 100 um from a spare cluster
     - 43 of 7,814
     - 49 of 7,836
   * - IR drop
     - 0.056%
     - 0.062%

Weaknesses of release 1.3
-------------------------

Hold on sym_time and clock pin slew improved. Overflow and spare coverage got
worse, and both are listed as misses of this release.

Global routing of release 1.3's layout ended with 35 tracks over the adjusted
capacity. Release 2.0's ends with 521, nearly all in the mouths of bank 1's
channels between rows 1 and 2 and between rows 2 and 3, where the egress of
slices 1 and 2 enters its channel, and in the channel between rows 1 and 2 up
to 120 um in. In release 1.2's placement register file cells stood in those
mouths beside the egress; in release 2.0's the register file sits nearer the
writer, whose frame counts the refusal reads, and the egress packs the mouths
(267 egress cells and 8 register file cells in the first mouth, against 206
and 256). Detailed routing ends with no violation in every case. The figure
swings with small changes of placement, as release 1.2's record found:

.. list-table::
   :header-rows: 1

   * - Layout
     - Overflow (tracks)
   * - first layout, no sizing
     - 244 (final), 256 at the first route
   * - enable cells in the spine at the gate's place, moved after stitching
     - 281
   * - the same, moved before stitching
     - 206
   * - the same, with sizing
     - 194
   * - enable cells at the spine's edge level with the pin, with sizing
     - 542, and 198 with the later tree rules
   * - placement routability-driven
     - 441
   * - keep-out of 40 um in front of bank 1's channel mouths
     - 517
   * - kept layout
     - 521

Routability-driven placement and the keep-out made it worse. The enable cells
at the spine's edge (198 tracks, 45 far registers) left one antenna violation
that the sign-off's checker finds on met4 side area and the flow's own check
does not (net2427, ratio 4,314 against 3,487), so that layout was not kept.
With the reset synchronizers also held in the spine, 21 registers were far
from a cluster, but clk_core skew rose to 0.745 ns.

The spare clusters are those of release 1.2 (42 clusters of 14 cells on the
140 um grid). 49 of the 7,836 registers stand farther than 100 um from every
cluster. Most are egress registers in bank 1's channels and sym_time registers
as before. The 8 last-cycle registers of the buffer macros' read ports are new
among them, because placement puts them beside their gates at the columns'
outer edges, and so are the core domain's reset synchronizer beside its port.

Pins
----

The pins keep their edges, layers and regions, but the pin placer orders them
afresh for the new netlist, so their positions within each region differ from
release 1.3's (tx_tdata[40], for example, moved from y = 923.1 to 906.8 um on
the east edge). The pin map is generated again from the
LEF of release 2.0, and a top that wired release 1.3 must take the new one.

What was not checked
--------------------

The macro power rests on typical-only views and on a clock-pin energy that
ignores chip select. The capture case of review row R4 (an access opened by
the last shift edge) was not simulated; the integration notes state the
pattern rule. The gates of one or two registers were judged from the sign-off's
per-instance power and not built.
