Floorplan: the logic spine
==========================

The first layout put all logic in an east strip, so every pin net of bank 0
crossed bank 1 in the same row channels (about 195 nets a channel). The
channels grew to 75 um, the outline to 1,990 x 2,085 um (4.15 mm2) and the
utilization fell to 23.6%, and the writer's hold registers spread over the whole
buffer. The write data of slice s go to slice s of both banks and the read
multiplexer takes slice s of both banks, so the logic now lies in a spine
between the bank columns, with each macro's port 0 edge facing it, and the die
area is held to the goal of 3.46 mm2.

All runs below used the frozen RTL (21,957 cells after synthesis) and were
judged at global routing with the clock tree and the repairs in. Overflow is
counted after the incremental repair; worst is the fullest area against what
detailed routing can fill; the slack is clk_core's at the slow corner at global
routing.

=========================================  ===========  ========  ======  =============
Arrangement                                Die (um)     Overflow  Worst   clk_core WNS
=========================================  ===========  ========  ======  =============
gap: 110 um egress gap in bank 1           1838x1882    6,728     332%    -0.82 ns
channels: egress through bank 1's spans    1865x1855    5,081     283%    +0.13 ns
channels, first row flipped                1872x1848    3,089     222%    +0.38 ns
as above, descriptor at 10 um, gaps free   1872x1848    3,155     200%    -0.52 ns
as above, spine 40 um wider                1912x1848    1,123     121%    +0.46 ns
=========================================  ===========  ========  ======  =============

The egress gap needs 110 um of column height on top of the row spans, which
leaves a 462 um spine (22 um beside the turned descriptor once the halos are
counted), and its congestion sat beside the descriptor. Sending each slice's
tx pins through the span that takes its row's read data needs only about 12 um
more in each of bank 1's spans, so the spine widens by about 25 um. In every
plan the worst area was at the top corners of the descriptor, where the row
channel above the first row meets the gaps beside it. Flipping the first row
(bank 0 slice 0 R180, bank 1 slice 0 MX) moves its 38 write nets per bank from
the south band to that channel, so they no longer pass the descriptor.

Placement before the tree was also routed for the descriptor at the north end
of the spine (8,016 tracks, the 146 line inputs then pass it) and for the egress
in a south band with its pins at the south-east corner (15,212 tracks, the
egress bus then passes it). Both were dropped.

Global routing holds back 45% of met1 and 10% of met3 and met4. The kept plan
overflows there by about 3,000 tracks, but detailed routing of the same
database ended with no violation and no antenna fault in 70 s on five
threads, so the flow lets the global overflow through
(``ROUTE_ALLOW_CONGESTION``) and judges the layout by detailed routing and
sign-off. The 40 um wider spine routes with a third of the overflow but gives
3.53 mm2, over the goal, so it was not kept.

An independent review of the revised plan (review rows F1 to F10) led to the
second run of the kept plan: the met5 straps went from 1.6 to 5 um because the
turned descriptor draws its supply through one strap of each net, the register
pins moved under the east gap and the symbol time under the west gap, the
descriptor 4 um west, and bank 0 one row step higher for the corner's nets in
its south band.

=========================  =====================  =====================
Figure                     First layout           Spine layout
=========================  =====================  =====================
die                        1,990 x 2,085 um       1,872 x 1,848 um
die area                   4.149 mm2              3.459 mm2
utilization (placed)       23.6%                  43.6%
row channels               75 um, 195 nets        25 to 39 um, 70 to 106
=========================  =====================  =====================

The pictures show the kept plan (``spine_placement.png``) and the egress gap
(``spine_gap_placement.png``), with the standard cells coloured by unit.

Reproduction::

    make build/flow/12_global_route.odb
    make build/fp_gap/12_global_route.odb BUILD=build/fp_gap FLOORPLAN=gap
    make route-trial picture

Not checked here: timing after detailed routing (see the sign-off records) and
congestion maps other than the router's reports.
