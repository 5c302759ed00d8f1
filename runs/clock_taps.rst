Clock trees: a second core trunk and gates at their taps
=========================================================

The signed-off layout misses the insertion budget of 3.8 ns at the slow corner
on both large clocks (run record Scan chain ends and sign-off of the current
RTL). This run tries the clock changes together in ``build/flow_clk``, with the
default flow and its signed-off layout in ``build/flow`` left as they were. The
changes are selected by ``CLOCK_PLAN=taps`` on make's command line, and the
default plan is ``trunks``.

Cause
-----

The clock paths to the latest sinks were traced at the slow corner with the
extracted parasitics of the signed-off layout. Every buffer stage costs 0.3 to
0.6 ns there, so the number of stages decides the insertion delay:

==============================================  ===========  ==========
Part of the clk_core path                       Arrival (ns) Stages
==============================================  ===========  ==========
port buffer, pulse gate and mode mux of the OCC 0.85         4
trunk, 600 um steps, to the tap (1732, 1180)    3.18         6
tap tree to the writer's hold gate (1486, 1866) 4.27         2
gated tree to ``entry_bits[114]`` (936, 1958)   7.42         9
==============================================  ===========  ==========

The 406 hold registers of the writer (``u_writer.gen_hold``) feed the data
inputs of all eight buffer SRAMs, so the placer spreads them over the whole
buffer (x 5 to 1,510 um, y 5 to 1,964 um). The tree of each of their three gates
starts at the centre of that area and returns to the far corners, so the path
above crosses 3.3 mm of wire for 0.6 mm of distance. The tree builder then delays
the rest of the core tree to match, which gives its 9 to 11 levels. On clk_eth
the trunk takes 7 stages to reach its tap at 3.08 ns, and the tap tree is
balanced against the gated trees of the FIFO words.

Changes
-------

* clk_core gets a second trunk along the west and north channels. The sinks of
  the OCC output are shared out to the nearer of the two taps, in two rounds
  from the centre of all sinks, with a clock gate counted at the centre of its
  own registers.
* Trunks have a buffer every 1,000 um instead of 600 um. A clkbuf_16 stage of
  1,000 um costs 0.42 to 0.45 ns at the slow corner, about 0.43 ns a millimetre
  against 0.68 before. The trunk nets get a rule of double width and spacing on
  met3 and met4.
* The clk_reg trunk has a buffer every 150 um instead of 100 um, so that its
  registers stay near the faster core tree in shift (12 buffers instead of 17).
* The 16 clock gates with more than 64 registers are moved to the buffer of
  their tap before the trees are built.
* In global placement only, the FIFO is held in the north channel
  (x 300 to 1,100 um) and the writer's hold registers in the free south-east
  corner of the east strip (x 1,500 to 1,900 um, y 40 to 400 um). The regions
  are removed before legalization. The coordinates belong to the wide
  floorplan.
* The tree is built from clkbuf_8 and clkbuf_16, without clkbuf_4.

A first attempt put the parser and the hold registers into the north channel
with the FIFO and kept the regions through legalization. Global routing failed
(1,276 nets across the north channel's edge against 674 tracks), and the
regions pushed clock buffers out, one trunk buffer by 750 um, so clk_eth reached
6.83 ns at placement.

Results
-------

Clock report (``make check-clock-report``) at the slow corner, and the
sign-off's slack, clocks and electrical checks on the same layout:

==================================  ==============  ==============
Figure                              trunks          taps
==================================  ==============  ==============
clk_core insertion, func (ns)       6.69 to 7.49    4.14 to 6.11
clk_core insertion, capture (ns)    7.96            6.70
clk_core skew (ns), limit 0.7       0.80            1.98
clk_eth insertion, func (ns)        4.92 to 5.58    3.91 to 4.34
clk_eth insertion, capture (ns)     6.18            4.94
clk_eth skew (ns), limit 0.5        0.66            0.43
setup slack, all modes (ns)         +0.642          +0.948
hold slack, all modes (ns)          +0.104          +0.094
port skew clk_eth, func (ns)        0.455           0.276
port skew clk_scan, shift (ns)      0.526           0.575
global route wire length (m)        2.98            3.13
router violations                   0               0
sign-off                            all 29 pass     see below
==================================  ==============  ==============

The insertion delay falls by 1.4 ns on clk_core and 1.2 ns on clk_eth, and
timing still closes, but neither clock meets 3.8 ns and the clk_core skew grows
to 1.98 ns. Of the sign-off checks run, slack (66 items) and clocks (24 items)
pass, and electrical fails on two pins::

    fail slew/func/ss_100C_1v60: 2 pins over; worst u_parser._458_/D 1.605 ns
      (at most 1.5), u_parser._460_/B1 1.605 ns (at most 1.5)

The net runs from the north channel to the parser at (1,490, 1,140) and also
carries the scan input of a FIFO synchronizer flop. The repair at global
routing left it just over the limit.

The latest clk_core sink is now ``u_tx.tx_tdata[5]`` at 6.11 ns. The east tap is
reached at 2.92 ns, but the tree builder puts the root of its tree at the centre
of the tap's registers 400 um to the south, and the gates beside the tap get
their clock only after three levels, at 4.2 ns. The tree of the egress output
gate then spans the east strip (y 430 to 1,945 um) in four levels. The earliest
sink is ``u_buffer.u_bank0_slice3.u_macro/clk0`` at 4.14 ns on the north tap.
The next steps would be to feed the large gates straight from the tap buffer,
to hold the egress registers near their gate, and to balance the two core taps
against each other.

Reproduction
------------

::

    make final BUILD=build/flow_clk CLOCK_PLAN=taps THREADS=8
    make check-clock-report BUILD=build/flow_clk CHECKS_DIR=build/flow_clk/checks
    signoff run signoff/chinaberry_fhi.toml --only slack,clocks,electrical \
      -D layout=build/flow_clk/final/chinaberry_fhi --out build/flow_clk/signoff

The synthesized netlist of ``build/flow_clk`` is equal to that of
``build/flow``. Not run on this layout: the other sign-off checks (DRC, LVS,
equivalence, the gate-level simulation), the scan shift and four-state checks,
and the figures at the typical and fast corners beyond those the clocks check
reads.
