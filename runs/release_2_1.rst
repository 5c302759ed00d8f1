Release 2.1: a pin-compatible layout
====================================

Release 2.1 is a new layout of release 2.0's RTL that a top level wired to
release 2.0 takes unchanged. Ports, pin shapes, pin order and outline are
release 2.0's, and the sign-off's frozen check compares them with release
2.0's final DEF rebuilt from commit fb57d9d (sha256 c62c9cb2eb1a...). The
layout work went after release 2.0's listed misses: global-route overflow at
bank 1's channel mouths, registers out of reach of a spare cluster, the core
reset's chain of slew buffers, and the capture case of review row R4 that no
simulation had run; the flow also gained a post-route ECO stage. Every run
of the kept layout is at eight threads; the perturbed runs and the experiments
ran at four, and the flow gives the same final DEF at four and at eight
threads. The figures of the kept layout come from ``make signoff THREADS=8
SIGNOFF_OPTIONS=--record`` on commit adcaa65 (SIGNOFF PASS, 31 checks, in 32
minutes), whose own checks all passed but the spare check: its committed
table was that of the layout before the ECO stage's last change, and the table
was made again for the release commit.

.. image:: layout.png
   :width: 480

Pins and the frozen start
-------------------------

``make start`` extracts commit fb57d9d into the build folder, builds its final
layout at eight threads, and stops unless the DEF's sha256 is the recorded
one; ``make signoff`` checks it again before each run and refuses a final DEF
that is release 2.0's own. ``scripts/pin_table.py`` wrote ``flow/pins.csv``
(409 signal pins, each with its layer and shape) from that DEF, and the pin
stage places every pin from the table. The frozen check passes 4 of 4 (ports,
pins, pin order, outline) against the rebuilt start. The frozen check leaves
the supply pins out, and the first layout of this work had lost the VDD
strap at y 463 um with its edge pins (review row V8): ``make check-supply-pins``
now compares the supply shapes at the west and east edges with release 2.0's
and passes. Bank 1's rows are release 2.0's to the nanometre, which the
floorplan check holds.

Routing
-------

Release 2.0's congestion map put 510 tracks over the adjusted capacity at the
first global route. With the new flow the map shows where they were and what
remained:

.. list-table::
   :header-rows: 1

   * - Place (release 2.0, first route)
     - Cause
     - Change
   * - macro halos beside bank 1's channel mouths, x 1,169 to 1,179 um
     - the halos were charged the cells' share of met1 (45%) though they hold
       no cell
     - only cell areas are charged; the strips in front of the channels,
       between halos, count as spine
   * - channels of bank 1, 139 to 159 cells each
     - repeaters, port buffers and egress registers legalized into the
       channels, which the router charges only a pin-access share
     - rows removed from the channels except openings beside macro pins;
       cells that global placement leaves there return to the spine; output
       port buffers beside their registers
   * - fronts of the channel mouths, 269 and 336 cells (179 and 199 egress)
     - the egress packed in front of the mouths
     - density capped at 30% for global placement over 80 um of the spine in
       front of each mouth: 143 cells (69 egress) in the first mouth and 139 (78) in the second, against 269 (179) and 336 (199)
   * - tops of the gaps beside the descriptor
     - slew buffers of the nets into bank 0 and bank 1 rows 0 and 1, stacked
       by the legalizer where the gaps meet the spine
     - a kept buf_8 beside the driver of each net into a macro pin below the
       spine (138 nets)

The overflow of each global route of the kept layout, read from its congestion
markers (the congestion report's sum, which for release 2.0's first route is
510 tracks against the router's own 521):

.. list-table::
   :header-rows: 1

   * - Route
     - Release 2.0
     - Release 2.1
   * - first
     - 510
     - 245
   * - after timing repair
     - 498
     - 334
   * - after antenna and electrical repair
     - 454
     - 268
   * - ECO stage (raw capacity)
     - no stage
     - 0, 0 and 0 in its three rounds

Global routing of the kept layout still ends over the adjusted capacity in
every route of the routing stage, so the specification's zero is not met, and
detailed routing was started with that overflow, as in release 2.0. What
remains lies in the east gap between the descriptor and bank 1 slice 0, in
and at the mouth of bank 1's channel between slices 1 and 2, and in the west
gap (tracks, from the three congestion reports):

.. list-table::
   :header-rows: 1

   * - Place
     - First
     - After repair
     - After electrical repair
   * - east gap (x 1,120 to 1,180 um, below y 540 um)
     - 68
     - 147
     - 109
   * - west gap (x 680 to 745 um, below y 540 um)
     - 24
     - 90
     - 70
   * - bank 1's channel between slices 1 and 2, with its mouth
     - 99
     - 44
     - 55
   * - bank 1's channel between slices 2 and 3, with its mouth
     - 13
     - 14
     - 13
   * - elsewhere
     - 41
     - 39
     - 21

The gap tops carry every net from the spine to a pin below the descriptor's top edge: in the first
route 148 nets cross the west gap's top and 169 the east's, where about 130
and 170 tracks are free, and the 64 write-data nets of slices 0 and 1 are
shared by both banks, so each crosses both. When the tops are full the router
sends nets round the macros, through bank 1's channel between slices 1 and 2
and down the die edge, and those detours crowd that channel's mouth. Detailed
routing then ended with no violation, and the ECO stage's incremental routes
ended with no overflow of the raw track capacity.

.. image:: congestion_before.png
   :width: 320

.. image:: congestion_after.png
   :width: 320

The two maps are the first global route of release 2.0 and of release 2.1,
from ``scripts/congestion_map.py``: grey macros, and each gcell over capacity
in red, darker where more tracks are missing.

Layouts tried on the way, each at the first and the last global route of the
routing stage (congestion-marker sums; the flow varied between them, so the
column is a guide to the causes, not a sweep):

.. list-table::
   :header-rows: 1

   * - Layout
     - First
     - Last
     - Outcome
   * - release 2.0's flow with the halos counted as free
     - 191 (83 by the router's own count)
     - 292
     - kept: the halo share
   * - rows removed everywhere in the columns, openings over whole bands
     - 1,520 (router)
     - not read
     - the openings filled with repeaters and egress: narrower openings
   * - openings at the outer ends of the channels only
     - 803
     - 815
     - the south band and the read-data buffers crowded
   * - openings of three rows in front of the dout1 pins
     - 992
     - 514
     - rails of the opening rows cost the channel tracks: two rows
   * - descriptor 7 um and 11.5 um further west
     - 398, 419
     - 218, 205
     - the west gap's top overflowed: descriptor kept
   * - strip above the descriptor 15 um, 45 um, 5 um instead of 30 um
     - 436, 411, 1,147
     - 838, 301, 1,063
     - kept at 30 um
   * - margin of 40% on slew and load at placement
     - 407
     - 181
     - kept
   * - channel 0-1 rows as openings for write-data repeaters
     - 538
     - 236
     - not kept
   * - 200 rounds of rip-up, and routing without timing weights
     - 501, 501
     - 233, 248
     - no change: not kept
   * - density cap in front of the mouths
     - 491
     - 329
     - kept
   * - rows over the whole height at each channel's outer end, for the read
       port gates
     - 345
     - 347
     - kept: the gates had been legalized 1,800 um from their pins
   * - antenna gates returned beside their nets, buf_16 on the shared write
       mask
     - 261
     - 259
     - kept
   * - tap cells added at both ends of every row piece at the power grid
     - 1,456
     - 1,131
     - not kept: 784 taps moved the placement
   * - taps at both ends of the openings' rows at the power grid
     - 322
     - 321
     - not kept: clk_core insertion 3.915 ns; taps added at fill instead
   * - nets into output ports held to their length as the clock nets are
     - 939
     - 436
     - not kept
   * - output port nets kept from the repair, buf_8 port buffers, upper
       clock inverters within the spine's width
     - 812
     - 422
     - not kept
   * - last-cycle registers of the read ports moved into the nearest opening
     - 428
     - 375
     - not kept: a reset tap then had 1.68 ns of slew
   * - bank 0's spans 42, 44, 38 and 30 um, descriptor 8 um further west,
       bank 0's openings moved with the rows
     - 160
     - 168
     - not kept: the openings above slices 2 and 3 lost their rows, and the
       layout failed the ECO stage and the clock report
   * - the same with those rows restored and a grid of its own over slice 3
     - 337
     - 207
     - not kept: first route above the kept layout's, and the floorplan
       change had no full run of the checks

Channels and openings
---------------------

The placement stage counts the cells that stand in each channel, band and gap
outside the openings, and stops if it finds one; the floorplan check counts
them again on the placed layout and is seen to reject a spare cell moved into
bank 1's channel above slice 1. Every count is 0 on the kept layout. The
openings and the share of the cells' tracks that global routing held back in
each, from the routing stage's log:

.. list-table::
   :header-rows: 1

   * - Opening (x0, y0, x1, y1 in um)
     - Cell density at global routing
     - Share of the cells' tracks held back
     - Cells on a macro pin or port net, spare, other (final layout)
   * - 1240, 5, 1640, 41
     - 0.731
     - 100%
     - 66, 46, 351
   * - 5, 5, 693, 47
     - 0.080
     - 13%
     - 72, 9, 94
   * - 1760, 5, 1867, 41
     - 0.079
     - 13%
     - 3, 9, 5
   * - 5, 919, 545, 924.9
     - 0.161
     - 27%
     - 52, 8, 13
   * - 5, 1373, 545, 1379.1
     - 0.150
     - 25%
     - 37, 9, 14
   * - 5, 1827, 545, 1833.3
     - 0.127
     - 21%
     - 33, 8, 14
   * - 5, 919, 150, 935.8
     - 0.134
     - 22%
     - 18, 9, 8
   * - 5, 1373, 150, 1390
     - 0.080
     - 13%
     - 2, 9, 5
   * - 5, 1827, 150, 1843
     - 0.095
     - 16%
     - 1, 9, 5
   * - 1318, 916, 1867, 922.1
     - 0.152
     - 25%
     - 57, 9, 10
   * - 1318, 1373, 1867, 1379.1
     - 0.120
     - 20%
     - 38, 9, 6
   * - 1318, 1825, 1867, 1830.6
     - 0.113
     - 19%
     - 33, 9, 5
   * - 1720, 916, 1867, 933
     - 0.137
     - 23%
     - 20, 9, 7
   * - 1720, 1373, 1867, 1387.3
     - 0.095
     - 16%
     - 2, 9, 5
   * - 1720, 1825, 1867, 1843
     - 0.091
     - 15%
     - 1, 9, 8
   * - 1158, 165, 1168, 370
     - 0.195
     - 32%
     - 44, 0, 52
   * - 1134, 5, 1169, 33
     - 0.556
     - 93%
     - 57, 0, 14

``scripts/opening_cells.py`` counts the cells of the final layout in each
opening by whether one of their nets reaches a macro pin or a port. The
egress opening holds the egress registers of slice 0, which it is for, among
its other cells. Over all openings (the two rows in front of the dout1 pins
and the outer end of the same channel overlap, and are counted in each) the
other cells are 53 clock cells, 199 repair buffers and
364 logic cells. The clock cells are the leaves and branch inverters
of the registers in the openings and a few upper inverters that drive branches
in the spine, which row V13 of the design review lists as open, as it does the
repair buffers that later stages add after global routing has charged the
openings' densities.

Spares
------

The grid clusters are those of release 2.0's rules. Registers that no grid
cluster reaches get small clusters of 9 cells in one row, placed where most of
them stand together. On the kept layout there are 42 grid clusters of 14 cells
and 10 small ones of 9, 678 cells or 2.41% of the 28,134 standard cells, and
no register stands farther than 100 um from a cluster (the farthest,
u_tx.tx_tdata[55], 89 um), against 59 of 7,846 registers in release 2.0 by
the same count. One small cluster stands in bank 0's south band beside the
OCCs, two in the egress opening, one beside bank 1 slice 0's read port at the
east end of that bank's south band, and one at the outer end of each of the
six upper channels, where it serves the read port's last-cycle register
alone. ``make spare-table`` wrote
doc/spare_cells.rst from the final layout, and ``make check-spares`` passes
and is seen to reject a resized spare, a spare left free to move and a
register moved into the middle of a macro.

Reset trees
-----------

Each reset is a buffer tree from its synchronizer's test mux, built after
global placement and kept from every repair (specification, Resets). The
synchronizers and muxes now stand at the roots of their trees in the spine,
which also removed release 2.0's long clk_eth branch to the south-west corner.
``make check-reset-report`` on the final layouts, func mode, slow and fast
corners with extracted parasitics and the constraints' derates, arrival from
the synchronizer's clock pin:

.. list-table::
   :header-rows: 1

   * - Reset
     - Reset pins
     - Latest arrival, slow (ns)
     - Recovery slack slow / fast (ns)
     - Removal slack slow / fast (ns)
   * - core, release 2.0
     - 1,105
     - 10.347
     - 1.380 / 8.056
     - 3.977 / 1.395
   * - core, release 2.1
     - 1,105
     - 3.565
     - 8.316 / 10.620
     - 1.446 / 0.471
   * - eth, release 2.0
     - 12
     - 5.859
     - 6.970 / 10.589
     - 3.496 / 1.198
   * - eth, release 2.1
     - 12
     - 2.049
     - 10.702 / 11.831
     - 1.021 / 0.325
   * - reg, release 2.0
     - 40
     - 3.479
     - 45.262 / 47.356
     - 2.197 / 0.744
   * - reg, release 2.1
     - 40
     - 1.857
     - 46.903 / 47.925
     - 0.825 / 0.286

Release 2.0's core arrival was quoted as 9.5 ns in its run record, read from
the sign-off's report; the reset report gives 10.347 ns with the late derate
of the func constraints and 9.854 ns without it. Removal slack is smaller than
in release 2.0 at both corners, because the trees arrive earlier; every
removal check keeps at least 0.286 ns at the fast corner. The core reset's
latest pin is the SET_B of bank 0 slice 0's read port register at the
column's outer edge, whose reset buffer stands in the spine, 1,559 um away
(review row V14).

Capture through the macros
--------------------------

``make check-capture-macros`` (integration notes, Macro port clocks) on the
kept layout, at the slow and fast corners with SDF:

The simulation shifts three loads into the routed netlist of the final layout
with its SDF, runs one capture and unloads. A monitor on each of the 18 macro
ports judges at each capture pulse.

.. list-table::
   :header-rows: 1

   * - Load
     - Last shift edge opened
     - Capture pulse 1
     - Capture pulse 2
     - Verdict, slow and fast corner
   * - rule: every last-cycle register 1
     - 9 ports (bank 0 writes, bank 1 reads, the descriptor's read)
     - clocks all 18 ports, which closes the 9
     - clocks the descriptor's read port, opens none
     - pass, pass
   * - rule, with the selects that open ports at the second pulse
     - none
     - clocks all 18 ports
     - opens the four bank 0 writes and the descriptor's write, which the
       first unload edge closes
     - pass, pass
   * - bank 0 slice 0's write register loaded 0
     - the four bank 0 writes
     - clocks 17 ports, leaving bank 0 slice 0's write open while its read
       port is clocked
     - clocks none, the write still open
     - fail with the three expected faults, at both corners

At the slow corner the first capture pulse reaches the macro pins 2.389 to
2.864 ns after the OCC's output (0.892 to 1.066 ns at the fast corner), and the
run reports no timing-check violation in shift and capture outside the
synchronizers' first stages. Each corner takes about 25 s.

ECO stage
---------

The stage timed the detailed-routed database in func, shift and capture at the
slow and fast corners with extracted parasitics. It found four pins over its 1.2 ns slew limit at the slow
corner, sized three drivers up in one round, and ended with one pin over
1.2 ns and none over the sign-off's 1.5 ns, with no setup or hold repair
needed (worst
setup before 0.903 ns and after 0.902 ns in func, hold at the fast corner
0.083 ns):

::

    eco: round 1: 3 drivers sized up
    eco: round 1: 6 nets to route again
    eco: global route round1: overflow 0 tracks on 0 gcell edges
    eco: round 1: detailed route leaves 0 violations and 0 antenna violations
    eco: resized input475 sky130_fd_sc_hd__buf_6 -> sky130_fd_sc_hd__buf_12
    eco: resized rebuffer2281 sky130_fd_sc_hd__inv_6 -> sky130_fd_sc_hd__inv_12
    eco: resized load_slew4831 sky130_fd_sc_hd__buf_8 -> sky130_fd_sc_hd__buf_12
    eco: short of the stage's margins after 3 rounds, within the sign-off's limits

The one pin left over 1.2 ns is bank 0 slice 1's din0[17] at 1.24 ns, whose
driver is already a clkbuf_16. load_slew4831 drives bank 1 slice 1's
din0[25] through a net that routing took 2 mm round the east gap, for a
connection of about 60 um: the sign-off's extraction gave that pin 1.599 ns
where the stage's own gave 1.32 ns, so the stage's limit went from 1.35 to
1.2 ns. Two earlier forms of the stage were not kept: the general electrical
repair resized neighbouring drivers down and left two pins over 1.5 ns that
had been under it, and a repair into a full spine legalized its new buffers
far from their nets.

An earlier form of the stage, with the same setup and hold repair and the
general electrical repair, was seen to repair planted faults on a copy of a
routed database (a driver
on a setup path sized down, and two hold paths with their delay cells sized
down): setup −0.217 ns became +0.458 ns and hold −0.095 ns became +0.088 ns,
with 12 nets rerouted, no overflow and no routing violation. With the routing
capacity cut to 1%, its route overflowed and it stopped; a cell swapped under
its wires was found by its routing check and it stopped.

Clock tree
----------

The first layouts of this work met the tree's limits by chance or not at all.
On one, clk_core's branch into bank 1's south band, which feeds the egress of
slice 0, was routed round the crowded east gap, through the channel between
bank 1's slices 1 and 2 and down the die edge; its registers arrived at 3.801 ns, 3.991 ns with the late derate,
over the limit of 3.8 ns, and the sign-off's clocks check failed port skew
(tx_tkeep[0] 0.560 ns from the mean, at most 0.5 ns). On the next, with that
net routed straight, the skew was 0.711 ns (at most 0.7 ns), between a write
port's last-cycle register beside its tap at 2.797 ns and a register-file
counter at 3.508 ns. Two changes followed (specification, Clock power): each
clock net is held to 1.5 times its pins' half perimeter and 40 um, so that it
routes first and gives way last, and each leaf whose registers all arrive more
than 0.5 ns before the clock's latest sink takes a clock delay cell (11 leaves,
4 clkdlybuf4s18_1 and 7 clkdlybuf4s15_1). The length hold keeps the south
band's branch at 973 um on the kept layout, but it did not on every layout
tried: on one with taps added at the power grid the same branch was routed
2,360 um and insertion went to 3.915 ns, which is why that layout was not kept.

``make check-clock-report`` on the final layout:

::

    tree   func     slow    clk_core    6493   2.969   3.508   3.683   0.539  within limits
    tree   func     slow    clk_eth     1345   2.578   2.844   2.986   0.266  within limits
    tree   capture  slow    clk_core    6493   2.969   3.508   3.683   0.539  within limits
    tree   capture  slow    clk_eth     1345   2.578   2.844   2.986   0.266  within limits
    func     slow    tx_*       clk_core    158  3.348  3.348  2.972  3.416  -0.376      -  PASS

Sign-off runs
-------------

Three sign-off runs on earlier layouts of this work failed, besides the
record, on the items below, and each fix is in the flow:

.. list-table::
   :header-rows: 1

   * - Failure
     - Cause
     - Fix
   * - placement, taps: 27.6 um from a tap (at most 15) for two cells
     - the register port's opening has row pieces of 28 um, and the taps'
       checkerboard left the odd rows with one tap at the far end
     - the fill stage puts a tap in a free site at each bare end of an
       opening's rows (41 taps), after routing, so the routed layout stays
   * - clocks, port_skew of clk_core 0.560 ns
     - the south band's clock branch routed round the east gap
     - clock nets held to their length; early leaves balanced
   * - electrical, din0[25] of bank 1 slice 1 at 1.599 ns (at most 1.5)
     - a 60 um connection routed 2 mm round the east gap, which the ECO stage
       measured at 1.32 ns
     - the ECO stage's limit at 1.2 ns, so that it sized the driver up

Robustness
----------

``make perturbed THREADS=4`` ran the kept flow with the placement density
target 0.02 lower and higher (0.58 and 0.62 against 0.60). The flow is
deterministic over thread counts: the kept flow at four and eight threads gave
the same final DEF.

.. list-table::
   :header-rows: 1

   * - Layout
     - Overflow: first, repair, electrical (tracks)
     - ECO routes
     - clk_core insertion with derate, skew (ns)
     - clk_eth insertion with derate, skew (ns)
     - Clock report
   * - kept, density 0.60
     - 245, 334, 268
     - 0
     - 3.683, 0.539
     - 2.986, 0.266
     - pass
   * - density 0.58
     - 961, 603, 469
     - 0, 0, 0
     - 3.758, 0.543
     - 3.028, 0.198
     - pass
   * - density 0.62
     - 268, 363, 346
     - 0, 0, 0
     - 3.800, 0.611
     - 2.981, 0.250
     - fail: clk_core's upper tree at its latest sink 0.924 ns over the
       segment budget of 0.9 ns

Both perturbed layouts end global routing with overflow, and the one at 0.62
misses a segment budget of the clock report, so by row L8 the kept layout is
rejected: the overflow and the tree's margin at the south band still move
with small changes of placement.

Nets across the descriptor's top edge
-------------------------------------

A net between the spine and a pin below the descriptor's top edge (y 504.45
um) crosses that line in one of the two gaps beside the descriptor or in the
strips between the die edge and the banks, because the macros block the
vertical layers over the rest of it but for slivers at their edges. ``make
neck-cut`` (``scripts/neck_cut.py``) counts the nets of the routing stage's
database that have pins on both sides of the line, and groups them by what
they serve below it, following up to four cells from a cell below the line to
a port or a macro pin. The descriptor's pins on its top edge count as above
the line. From the congestion report of the route after repair it reads the
capacity and usage of the gcells of the row just under the line (y 496.8 to
503.7 um) that overlap the gaps, and it stops unless every one of them is in
the report. On the kept layout (the build of ``make signoff --record`` on
adcaa65):

.. list-table::
   :header-rows: 1

   * - Below the line
     - Nets
   * - ports on the south edge, with their buffers (the register port on 75
       of them, scan_in on 11, sym_time on 10, scan_out on 8, and the
       clocks, resets and scan enable)
     - 111
   * - pins of bank 1's first two rows, with their buffers
     - 86
   * - pins of bank 0's first two rows, with their buffers
     - 81
   * - descriptor pins, with their buffers
     - 79
   * - tx ports below the line, with the egress cells that serve them
     - 29
   * - pins of both banks' first two rows
     - 8
   * - other cells
     - 3
   * - total
     - 397

The gaps hold 130 and 157 vertical tracks on met2 and met4, and the strips 33
and 32, before any blockage. The router's gcells over the gaps, which reach a
little over the macros' edges, hold 138 and 170. The same count on each
layout of this floorplan, from its own build (release 2.0 from ``make
start``):

.. list-table::
   :header-rows: 1

   * - Layout
     - Nets across the line
     - Gaps' gcells: capacity (vertical tracks)
     - Usage after repair
   * - release 2.0
     - 385
     - 308
     - 365
   * - release 2.1, kept
     - 397
     - 308
     - 359
   * - density 0.58
     - 402
     - 308
     - 359
   * - density 0.62
     - 406
     - 308
     - 351

The global router counts vertical capacity on met2 and met4 only. With every
gcell over the gaps and every track of the strips used, 308 + 33 + 32 = 373
nets could cross, so 24 of the kept layout's 397 have no track in its model,
wherever the cells stand, and the rest only if the strips, which are reached
through channels 683 um long that carry their own rows' pins, are full. The
router sends what the gaps cannot take round bank 1 slice 1 through the
channel between slices 1 and 2, where the first route's overflow outside the
gaps stands. Detailed routing has more room: the final layout's wires also
cross the line in the gaps on met1 and met3, against their preferred
direction, and it ends with no violation. With this netlist the floorplan
cannot therefore end global routing without overflow, and the perturbed
layouts, which carry more of the same nets, fail for the same reason.

The count falls only with fewer nets below the line. The 111 nets of the
south edge's ports and the 86 of bank 1's rows follow pins and rows that this
release keeps. Bank 0's rows may move, but its first channel clears the line
only with its first row at y 88 um or higher, which leaves 89 um for its
three channels and its north band together, against 130 um now. The
descriptor's 79 nets would follow it anywhere in the spine, where its sides
leave the same two gaps at some pair of channel mouths. The one change that
the count does not rule out is in the netlist: the 64 write-data bits that the
first two rows of both banks share are driven as one net a bank, so each bit
crosses the line twice, and driving each across once would leave 333 nets for
373 tracks. Each bit would then run from below the line to the other bank
through the lower half of a gap and the strip under the descriptor, where the
south edge's ports, the descriptor's data and bank 0 slice 0's read data
already run, so those places would fill instead. It was not tried. Both
misses stand in ``signoff/pending`` (``route-overflow`` and ``perturbed``)
with these figures.

Release 2.0 against release 2.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - global-route overflow, first / after repair / after electrical repair
       (tracks)
     - 510 / 498 / 454
     - 245 / 334 / 268
   * - ECO stage's incremental routes
     - no stage
     - 0 in each round
   * - registers farther than 100 um from a spare cluster
     - 59 of 7,846
     - 0 of 7,846
   * - spare cells, share of the standard cells
     - 588, 2.11% of the routed cells (42 clusters)
     - 678, 2.41% of the routed cells (52 clusters)
   * - cells in front of bank 1's upper mouths (egress among them)
     - 269 (179), 336 (199)
     - 143 (69), 139 (78)
   * - cells in channels, bands and gaps outside the openings
     - 139 to 159 in each of bank 1's channels
     - 0
   * - core reset: latest arrival, recovery slow / fast (ns)
     - 10.347, 1.380 / 8.056
     - 3.565, 8.316 / 10.620
   * - eth reset: latest arrival, recovery slow / fast (ns)
     - 5.859, 6.970 / 10.589
     - 2.049, 10.702 / 11.831
   * - reg reset: latest arrival, recovery slow / fast (ns)
     - 3.479, 45.262 / 47.356
     - 1.857, 46.903 / 47.925
   * - power on the workload (mW)
     - 91.659
     - 91.909
   * - macros: ports, estimate / at 5 mW each (mW)
     - 14.3 / 45.0
     - 14.2 / 45.0
   * - clock tree, clock gates, registers, buffers, logic (mW)
     - 10.1, 4.0, 10.1, 6.1, 2.1
     - 10.1, 4.0, 10.1, 6.9, 1.6
   * - clk_core insertion with derate, skew (ns)
     - 3.621, 0.56
     - 3.683, 0.539
   * - clk_eth insertion with derate, skew (ns)
     - 3.182, 0.47
     - 2.986, 0.266
   * - clock pin slew at the typical corner (ps)
     - 128.4
     - 140.2
   * - port registers from the mean arrival, clk_core, slow (ns)
     - 0.28 at worst
     - 0.379
   * - setup, func / capture / shift, slow corner (ns)
     - +1.263 / +1.263 / +4.127
     - +0.981 / +0.981 / +4.217
   * - hold, func / capture / shift, fast corner (ns)
     - +0.106 / +0.112 / +0.112
     - +0.075 / +0.075 / +0.096
   * - cells after synthesis, in the routed layout
     - 22,028, 27,865
     - 22,028, 28,134
   * - wire length (mm)
     - 2,059
     - 2,104

Release 2.0's figures are from its run record and README, its far registers by
the spare rule of this release. The power split is ``make power-split`` on the
sign-off run of the kept layout; release 2.0's is from its run record. Setup
is 0.28 ns lower than in release 2.0, on the slow corner's paths, and holds
the limit of zero with margin. The buffers draw 0.8 mW more and the logic
0.5 mW less; the split by cell was not traced further.

Review
------

The design review's section on release 2.1 holds the plan's rows L1 to L8
and two readings of the change by reviewers who had no part in it. The first
(rows V1 to V11, on an earlier layout) led to the power grid kept whole over
the gaps, the strips in front of the channels charged as spine, the density
cap and the kept drivers, the reset branch in its loads' opening, the enable
cells moved to their gates, the supply pin check, the start checked in every
``make signoff`` and the perturbed runs. The second (rows V12 to V20) read the
flow of the kept layout and followed a tx pin, a spare fix and a read port
through it. It found the handshake outputs above bank 1 slice 0 routed round
the macro through the next channel's opening (V12), cells in the openings that
reach no macro pin or port (V13), the read ports' last-cycle registers left
without their reset branch in the opening (V14) and an antenna gate of the
detailed router 862 um from its net (V15), which stay open, and three smaller
faults in documents and checks (V16 to V18), which are fixed. Its walk-throughs
found the pins, the frozen start and the capture check's bad load as stated.

Not checked or not met
----------------------

- Global routing of the kept layout ends with 245, 334 and 268 tracks over the
  adjusted capacity in its three routes, against the specification's zero.
  Detailed routing was started with that overflow. 397 nets must cross the
  line at the descriptor's top edge, where the router's gcells over the two
  gaps hold 308 vertical tracks and the die-edge strips 65 more (section
  Nets across the descriptor's top edge), so this netlist on this floorplan
  cannot route globally without overflow. Driving the 64 write-data bits
  that both banks' first rows share across the line once is the one change
  that the count does not rule out, and it was not tried.
- The perturbed layouts at placement densities 0.58 and 0.62 both end global
  routing with overflow, and the one at 0.62 misses the clock report's
  upper-tree budget, so the kept layout fails row L8's test.
- The handshake outputs above bank 1 slice 0 run round the macro (V12), the
  openings hold clock, repair and logic cells that reach no macro pin or port
  (V13), the read ports' outer-edge registers have their reset buffer in the
  spine (V14), and the detailed router's antenna gates are not returned to
  their nets (V15).
- The macro port gates' enable checks are covered by the sign-off's slack
  check over every endpoint; they were not broken out by kind for this
  release, as release 2.0's record did.
- The overflow figures are the sums of each route's congestion markers, as in
  release 2.0's table; the router's own count differs slightly.
- Carried from release 2.0: the SRAM macros have a typical view only, so
  their timing and power are estimates; IR drop uses ideal supplies at the met5
  pins; scan_en and test_mode are constants in every sign-off mode.
