Clock trees: OCC, inverter trunks and the flow's own tree
=========================================================

Release 1.0 missed the insertion target by 1.3 ns in func and 2.0 ns in
capture. The extended clock report of its layout named three causes, each
measured at the slow corner from the latest clk_core sink:

- the OCC: 0.61 ns and two cells from the port to the OCC output in func, but
  1.28 ns and four cells in capture, where the fast clock also passed the
  pulse gate and the scan mux;
- the trunk: four clkbuf_16 stages of about 0.45 ns from the OCC to the taps,
  1.80 ns;
- the tree: the tree builder put five to seven levels below each tap for about
  3,200 sinks, 2.2 ns against a budget of 1.2 ns.

Three changes were made in that order, each judged at the clock stage and at
global routing with the same report before detailed routing. All figures below
are at the slow corner, raw / with the 5% late derate, from placement
estimates after global routing, so that the attempts compare; the routed
figures of the final layout follow.

OCC
---

Each OCC now ends in one a22o_4 clock select, whose fast side is enabled by a
latch that is open while the raw clock is low, and whose scan side is enabled
by test_mode and scan_en (specification, On-chip clock controller). The
control registers, the two-pulse protocol and the module's ports are
unchanged. The fast clock passes the port buffer and the select in func and in
capture alike. The module bench and the RTL sweep passed on the new RTL before
layout. The flow's constraints now take scan_en from the falling edge of
clk_scan, because the select times it as a gating check; from the rising edge
the flow saw a -11.2 ns hold miss there.

Inverter trunks
---------------

The trunk cell was derived from the slow-corner Liberty (specification, Clock
structure): among the clock cells, clkinv_16 at up to 1 mm gives 0.33 ns a
millimetre against 0.56 ns for clkbuf_16, because an inverter is one stage.
The trunks are built from clkinv_16 with an even number on every path, the
first at the clock select. This attempt kept the two core taps and the tree
builder below them, so that the trunk's gain shows alone.

The flow's own tree
-------------------

The flow now builds the tree below each fast tap from the sinks up: leaf
clkbuf_16 for groups of up to 28 registers within 120 um, clock gates copied
for groups of five registers within 120 um and standing in a leaf's place,
branch inverters for up to 16 leaves or gates within 200 um, upper inverters
for up to five branches, and the tap, which drives up to eight. The core trunk
forks once into four legs to the centres of the four quarters of its
registers, an SRAM pin counting as a leaf group there. Each SRAM clock pin gets
a leaf buffer beside the pin and a branch inverter of its own inside the spine
above the descriptor.

Several settings were judged at global routing before the one kept:

==========================================  ============  ============  ========
Tree (clk_core)                              clk_core      clk_eth       core
                                             (ns)          (ns)          skew
==========================================  ============  ============  ========
two taps, fanouts 32/8/3/4, 4 levels         3.99 / 4.19   3.33 / 3.50   0.85
two taps, fanouts 32/16/5/6                  3.96 / 4.16   3.17 / 3.33   0.73
four taps in two fork levels, 1 mm trunk     3.89 / 4.08   3.11 / 3.26   0.87
SRAM branches at the spine's edge            3.67 / 3.85   3.06 / 3.22   0.62
gate groups of five                          3.55 / 3.72   3.08 / 3.23   0.44
one flat fork into four legs                 3.38 / 3.55   3.16 / 3.32   0.49
final floorplan, SRAM pins weighted (kept)   3.50 / 3.67   3.04 / 3.19   0.59
==========================================  ============  ============  ========

The first of these put SRAM branch inverters and leaf buffers in the gaps
beside the descriptor macro and drove the far clk1 pins from the spine; its
detailed route ended with 601 violations there, and the clk1 pins saw 0.5 ns of
slew. Leaf buffers now stand at the pins and branch inverters above the
descriptor. Branch groups were limited to 200 um and leaves to 28 registers,
which kept every clock pin under 0.21 ns of slew at the slow corner. A flat
fork saves one trunk stage against two fork levels, for a tap spread of
0.12 ns instead of 0.04 ns.

Results
-------

Latest sink, func, global routing estimate before the floorplan change of the
same session (capture equals func for the fast clocks since the OCC change);
cells in parentheses:

=============  ================  ==============  ==============  ==============
Segment        release 1.0       OCC             trunks          tree
=============  ================  ==============  ==============  ==============
port and OCC   0.61 (2);         0.51 (2)        0.63 (2)        0.62 (2)
               capture 1.28 (4)
trunk          1.79 (4)          1.82 (4)        1.20 (4)        1.61 (4)
tap tree       2.08 (5)          2.31 (5)        2.23 (5)        0.74 (2)
leaf           0.44 (1)          0.23 (1)        0.23 (1)        0.40 (1)
clk_core       4.91 / 5.16;      4.87 / 5.12     4.29 / 4.50     3.38 / 3.55
               capture
               5.58 / 5.86
clk_eth        4.30 / 4.52;      4.43 / 4.65     3.89 / 4.08     3.16 / 3.32
               capture
               4.97 / 5.22
=============  ================  ==============  ==============  ==============

The trunk of the tree attempt is longer than in the trunk attempt because its
taps drive five to eight upper inverters at the centres of their quarters,
where the tree builder's root buffers stood beside the tap.

The routed layout of the sign-off (clock report with extracted parasitics, slow
corner, func and capture alike):

==================  =================  ============================
Figure              clk_core           clk_eth
==================  =================  ============================
insertion, latest   3.488 ns           3.039 ns
with 5% derate      3.663 ns (3.8)     3.191 ns (3.8)
skew                0.587 ns (0.7)     0.471 ns (0.5)
port and OCC        0.625 ns, 2 cells  0.630 ns, 2 cells
trunk               1.602 ns, 4 cells  1.230 ns, 4 cells
tap spread          0.123 ns           one tap
upper tree          0.820 ns, 2 cells  0.801 ns, 2 cells
lower tree          0.003 ns           0.001 ns
leaf                0.438 ns, 1 cell   0.377 ns, 1 cell
shortest high, ss   6.149 ns (4.883)   6.436 ns (5.120)
shortest low, ss    5.907 ns           6.266 ns
shortest high, ff   6.107 ns           6.393 ns
shortest low, ff    6.058 ns           6.377 ns
==================  =================  ============================

The latest clk_core sink is a skid register of the egress behind a clock gate
copy in the south quarter; the latest clk_eth sink is an input FIFO word behind
its gate. Clock pin slews stay under 0.20 ns at the slow corner and 0.11 ns at
the typical one. The port registers lie within 0.24 ns of their mean arrival,
and the inputs' hold at the fast corner is at least 0.097 ns (rx_*).

Clocks per register group
-------------------------

``make check-clock-domains`` on the sign-off layout; every register, latch and
SRAM clock pin sees exactly one clock in each mode, the same by the clock
network and by the arrivals. The OCC control registers (under u_occ_core and
u_occ_eth) run on the raw fast clock in every mode:

::

    Group           Source           Registers  func      shift     capture
    scan_lockup     u_occ_core               2  clk_core  clk_scan  clk_core
    scan_lockup     u_occ_eth                2  clk_eth   clk_scan  clk_eth
    u_buffer        u_occ_core              17  clk_core  clk_scan  clk_core
    u_descriptors   u_occ_core               2  clk_core  clk_scan  clk_core
    u_match         u_occ_core            3156  clk_core  clk_scan  clk_core
    u_occ_core      clk_core                 6  clk_core  clk_core  clk_core
    u_occ_eth       clk_eth                  6  clk_eth   clk_eth   clk_eth
    u_parser        u_occ_core             108  clk_core  clk_scan  clk_core
    u_reg_file      u_occ_core             895  clk_core  clk_scan  clk_core
    u_reg_frontend  u_reg_clock_mux        122  clk_reg   clk_scan  clk_scan
    u_reset_core    u_occ_core               2  clk_core  clk_scan  clk_core
    u_reset_eth     u_occ_eth                2  clk_eth   clk_scan  clk_eth
    u_reset_reg     u_reg_clock_mux          2  clk_reg   clk_scan  clk_scan
    u_rx_fifo       u_occ_core             165  clk_core  clk_scan  clk_core
    u_rx_fifo       u_occ_eth             1327  clk_eth   clk_scan  clk_eth
    u_scheduler     u_occ_core             616  clk_core  clk_scan  clk_core
    u_tx            u_occ_core             759  clk_core  clk_scan  clk_core
    u_writer        u_occ_core             659  clk_core  clk_scan  clk_core

Before the constraints disabled the deselected clock select input, 7,712
registers counted both their fast clock and clk_scan in shift and capture:
case analysis switched the deselected input off for arrivals only, and the
timer still traced its clock network through it.

Floorplan
---------

The congestion report of release 1.0's floorplan put its 3,929 tracks of
global-route overflow in the east gap beside the descriptor (140 to 175 nets in
48 um), the 5 um band under the descriptor, bank 0's first channel mouth and
bank 1's channel above slice 1, with the cell areas' met1 and met2 reservations
also held back in channels that hold no cells. The channel reservations, the
descriptor 15 um higher with a blocked band under it and a blocked strip above
it, slice 0's egress in an opening of bank 1's south band and resized channels
took the overflow to 2 tracks. That floorplan squeezed bank 0's upper spans to
20.7 and 10.6 um, which left no row outside the halos for the buffers of the
read data, and the first sign-off of the new tree failed on 93 read-data pins
over their 27.6 fF limit. Bank 0's spans are now 42, 28, 38 and 38 um with
26 um at the north; global routing then ends with 14 tracks over the adjusted
capacity at single gcell edges, which detailed routing clears with no
violation and no antenna fault. The rows stand 0.15 um above a multiple of
0.68 um, which puts every met3 pin of the macros on a track; the met4 pins take
the best phase that their pitch allows (12 of 107 on track).

==================================  ============  =============
Figure                              release 1.0   this layout
==================================  ============  =============
global-route overflow (tracks)      3,929         14
macro met3 pins off track           16 of 16      0
detailed-route violations           0             0
detailed routing time, 8 threads    about 3 min   under 1 min
==================================  ============  =============

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_OPTIONS=--record`` at commit afb8935, which
wrote ``runs/signoff.csv``; every own check passed, and the sign-off failed on
the RTL comparison alone::

    PASS  electrical   28 of 28 items passed
    PASS  slack        66 of 66 items passed
    PASS  clocks       24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  mutants      2 of 2 items passed
    ERROR rtl          0 of 1 items passed
      nothing behind [[retimed]] changed in the random cycles (u_scheduler.closed_held[0])
    setup_slack_ns=0.72702 hold_slack_ns=0.097123 power_mw=117.79 ir_drop_pct=0.0695

The first run of that comparison had paired two bits of queue 2's closed-line
count with none of the routed netlist and two of queue 0's with none of the
RTL, although synthesis keeps all 21 bits by name; with the counts and their
flags listed as retimed, ``signoff run --only rtl`` passes::

    PASS  rtl          6 of 6 items passed
      registers: 7843 of 7843 registers' next states proved equal to the RTL
      macros: 529 of 529 macro inputs proved equal to the RTL

What failed and what is not checked
-----------------------------------

The first sign-off of this layout also failed on the clk_reg tree, whose trunk
buffers every 150 um put it 4.1 ns late in shift (port skew 2.0 ns against 1.2,
32 hold misses from the core tree); its trunk now takes a buffer every 1 mm. The
clock nets built by the flow first carried their cell's names, and the
sign-off's extraction left 280 of them without parasitics; they now end in
``_net``. The timer carried the enable latch's arrival through the clock select
into the tree on some layouts (7.89 ns at the select's output); the enable arcs
of the select are disabled in the constraints. Insertion stays above the aim of
3.4 ns with the derate. The sign-off's timer infers no gating check at the
clock select's enables; the flow's timer does, and the OCC simulation covers
them (design review C3).

Reproduction::

    make signoff THREADS=8
    make build/att2/12_global_route.odb BUILD=build/att2 CLOCK_TAP_TREE=builder \
      CLOCK_GATE_GROUP=32 CLOCK_TRUNKS="clk_core u_occ_core.u_clock_select.u_gate 0 2 clk_eth u_occ_eth.u_clock_select.u_gate 8 1"
