Floorplan: channels sized from the macro pins
==============================================

The first floorplan packs the eight buffer macros in two columns of four (bank 0
west, bank 1 east) with 45 um row channels, and turns the descriptor macro R90
into the north end of the east strip, 20 um from bank 1. The logic is placed in
the east strip below the descriptor, next to the egress pins. Every wire of a
buffer macro therefore leaves through a row channel, and the wires of bank 0
cross bank 1 in the same channels.

Global routing straight after placement showed the first floorplan to be
unroutable. The three inner row channels each carry about 195 nets of macro pins
(din0, wmask0 and part of the address on the south edges, dout1 and clk1 on the
north edges, both banks), while a 45 um channel holds about 130 horizontal tracks
on met1 and met3 after the routing margins. The placer also filled the channels
with FIFO and parser cells. The worst area was the 20 um gap between bank 1 and
the descriptor, which takes the descriptor's dout1 pins.

Four plans were placed and routed globally from one netlist (RTL of this run,
TABLE_DEPTH 48, 21,763 cells after synthesis):

* first: 1,890 x 1,910 um, row channels 45 um, descriptor channel 20 um.
* tight: the same packing in 1,890 x 1,888 um, with the north channel as wide as
  the south one.
* first with soft placement blockages over the channels inside the buffer.
* wide: row channels 75 um, descriptor channel 40 um and channel blockages, in
  1,925 x 1,985 um (aspect 1.03), later widened as described below.

===============================  =========  =========  ===========  =========
Figure                           first      tight      first with   wide
                                                       blockages
===============================  =========  =========  ===========  =========
utilization (project's rule)     37.0%      38.7%      37.1%        30.2%
clk_core WNS placed (ns)         +1.70      +1.80      +1.65        +1.61
clk_core WNS global route (ns)   -0.12      +0.08      -1.85        -0.05
overflow (tracks)                20,192     22,338     12,037       6,001
die above routing capacity       5.7%       5.8%       3.5%         1.4%
worst area (of capacity)         266%       241%       233%         128%
wire length (um)                 2,848,356  2,826,294  2,881,003    2,960,086
===============================  =========  =========  ===========  =========

Slacks are at the slow corner with 5% OCV, the clock uncertainty, scan flops and
clock gates, before the clock tree. Row channels of 75 um alone, with the 20 um
descriptor channel, left 5,053 tracks of overflow but a worst area of 207% in
that gap, so the descriptor channel was widened too. The tight outline gains 1.7
points of utilization and routes worse.

The wide plan became the default (``FLOORPLAN = wide`` in the flow settings). The
descriptor stays R90 in the east strip: its dout1 pins face bank 1 across the
descriptor channel and its port 0 pins face the east edge.

Behind the clock tree and the hold buffers (about 1,500 more cells), global
routing of the wide plan overflowed again, by 10,400 tracks in the north channel
and around the descriptor channel. The channels were widened in four runs of the
whole flow, each judged at global routing after the tree:

==========================================  =========  =========  ========  =============
Change                                      Die (um)   Overflow   Worst     clk_core WNS
==========================================  =========  =========  ========  =============
wide as above                               1925x1985  10,379     132%      +0.17 ns
north channel +60 um, west channel 45 um    1940x2045  2,229      121%      -3.72 ns
descriptor channel 70 um                    1970x2045  1,282      112%      +0.39 ns
column channel 60 um                        1990x2045  1,960      111%      +0.06 ns
north channel +40 um                        1990x2085  879        107%      +0.44 ns
met2 held back by 0.25 in place of 0.35     1990x2085  163        111%      +0.52 ns
==========================================  =========  =========  ========  =============

Overflow is counted after the incremental repair on the global routes, worst is
the fullest area against what detailed routing can fill, and the slack is at
global routing. The last plan routed with no violation (run record First full
pass). It is 1,990 x 2,085 um (aspect 1.05), with a 45 um west channel, 60 um
between the buffer columns, 75 um between its rows, 70 um beside the descriptor
and about 150 um along the north edge.

Utilization
-----------

45% cannot be reached by a legal packing with channels sized from the pins. The
nine macros with their 10 um halos cover 2.664 mm2, and the placed cells take
0.335 mm2, so 45% needs a free area of 0.745 mm2 and a core of 3.41 mm2. The
first plan already has 0.904 mm2 of free area in 3.57 mm2 and overflows in every
inner channel, and the rows of the buffer cannot be packed closer than in that
plan. The plan that routes has 1.44 mm2 of free core, which gives 23% after
placement and 27% after routing. At 45% it would hold about 0.65 mm2 of cells,
twice the present logic. The miss is listed in the pending file.

Reproduction
------------

::

    make route-trial BUILD=build/flow_first FLOORPLAN=first
    make route-trial BUILD=build/flow_tight FLOORPLAN=tight
    make route-trial BUILD=build/flow_wide FLOORPLAN=wide
    make picture PYTHON_EXE=/opt/eda/bin/python3

The blockages alone were tried with ``CHANNEL_BLOCKAGES=1`` on the command line
of the first plan. The figures come from the logs ``9_repair.log`` and
``9_route_trial.log`` and from ``scripts/check_floorplan.py``. The table of the
first four plans was made with the channel sizes of the first wide plan, which
``flow/config.mk`` no longer holds. The picture ``runs/placement.png`` was drawn
by ``scripts/layout_picture.py`` (``make picture``) from the placed DEF of the
last plan.
