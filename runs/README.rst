Runs
====

Each row is a run that decided something; its record in this folder gives the
paths, the cause and the fix. Slacks are at the slow corner (ss, 100 C, 1.60 V)
with 5% OCV, the clock uncertainty, scan flops and clock gates; before the clock
tree the clocks are ideal. Area is the standard-cell area without fill, decap
and taps. ``runs/signoff.csv`` holds the figures of the last recorded sign-off of
each configuration. For the change of release 1.3, overflow is that of its
incremental global route of the touched nets. From release 2.0 on, overflow is
that of the first global route, as for release 1.2's 35 tracks.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow (tracks)
     - DRC
     - Area (mm2)
     - Record
   * - TABLE_DEPTH 32, first floorplan
     - placement, no timing repair
     - -1.58
     - -21.0
     - not timed
     - not routed
     - not checked
     - 0.277
     - Placement: functional timing and repair
   * - first floorplan, 1,890 x 1,910 um
     - global route
     - -0.12
     - not read
     - not timed
     - 20,192
     - not checked
     - 0.335
     - Floorplan: channels sized from the macro pins
   * - tight floorplan, 1,890 x 1,888 um
     - global route
     - +0.08
     - 0
     - not timed
     - 22,338
     - not checked
     - 0.335
     - Floorplan: channels sized from the macro pins
   * - first floorplan with channel blockages
     - global route
     - -1.85
     - not read
     - not timed
     - 12,037
     - not checked
     - 0.335
     - Floorplan: channels sized from the macro pins
   * - wide floorplan, 1,990 x 2,085 um (kept)
     - global route
     - -0.05
     - not read
     - not timed
     - 6,001
     - not checked
     - 0.335
     - Floorplan: channels sized from the macro pins
   * - wide floorplan, TABLE_DEPTH 48, repair at placement
     - placement with repair
     - +1.61
     - 0
     - not timed
     - not routed
     - not checked
     - 0.339
     - Placement: functional timing and repair
   * - first full pass
     - GDS and sign-off (FAIL)
     - +0.79 (global route)
     - 0
     - +0.10
     - 170
     - 4 (npc.2)
     - 0.39
     - First full pass
   * - second pass
     - GDS and sign-off (PASS)
     - +0.780
     - 0
     - +0.110
     - 55
     - 0
     - 0.393
     - First full pass
   * - chains ending on flops with a reset, current RTL
     - GDS and sign-off (PASS)
     - +0.642
     - 0
     - +0.104
     - 282
     - 0
     - 0.391
     - Scan chain ends and sign-off of the current RTL; ``signoff.csv``
   * - second core trunk, gates at their taps (``CLOCK_PLAN=taps``)
     - GDS, slack and clocks of sign-off
     - +0.948
     - 0
     - +0.094
     - 1,436
     - not checked
     - not read
     - Clock trees: a second core trunk and gates at their taps
   * - clean checkout of 29040c3, ``make signoff``
     - GDS, sign-off (PASS) and own checks (clock report fails)
     - +0.642
     - 0
     - +0.104
     - not read
     - 0
     - 0.391
     - Sign-off from a clean checkout
   * - spine floorplans compared, egress gap and egress through the channels
     - global routing with the tree
     - -0.82 to +0.46
     - -2.96 to 0
     - not timed
     - 1,123 to 6,728
     - not checked
     - 0.33 to 0.34
     - Floorplan: the logic spine
   * - spine, first sign-off (commit 35f5852)
     - GDS, sign-off (FAIL: electrical, clocks)
     - +0.370
     - 0
     - +0.120
     - 3,155
     - 0
     - 0.364
     - Floorplan: the logic spine; review rows F1 to F10
   * - spine, drivers repaired after the antenna diodes (commit d0865a5)
     - GDS, sign-off (PASS but record)
     - +0.793
     - 0
     - +0.083
     - 4,178
     - 0
     - 0.375
     - Clock trees on the spine
   * - spine, evenly spaced trunks and leaf clusters (commit be65b22)
     - GDS, sign-off (PASS, recorded) and own checks (clock report fails)
     - +0.791
     - 0
     - +0.109
     - 3,929
     - 0
     - 0.380
     - Clock trees on the spine; ``signoff.csv``
   * - release 1.0, clean checkout of 8269dd0, ``make signoff`` and ``--release``
     - GDS, sign-off (PASS, 30 checks, twice), own checks (clock report fails), views
     - +0.791
     - 0
     - +0.109
     - 3,929
     - 0
     - 0.380
     - Release 1.0
   * - OCC clock select, release 1.0 clock stage
     - global route
     - +1.10
     - 0
     - +0.10
     - 4,327
     - not checked
     - not read
     - Clock trees: OCC, inverter trunks and the flow's own tree
   * - inverter trunks, tree builder below two taps
     - global route
     - -0.46
     - -0.97
     - -0.08
     - 3,500
     - not checked
     - not read
     - Clock trees: OCC, inverter trunks and the flow's own tree
   * - the flow's own tree, four-way fork (seven settings compared)
     - global route, two detailed routes
     - -0.37 to +1.01
     - 0 to -0.37
     - +0.09 to +0.10
     - 1,800 to 4,466
     - 601, then 0
     - not read
     - Clock trees: OCC, inverter trunks and the flow's own tree
   * - floorplan with no global-route overflow, first sign-off
     - GDS, sign-off (FAIL: electrical, parasitics, slack in shift, clocks)
     - +0.740
     - 0
     - -0.670 (shift)
     - 2 to 14
     - 0
     - 0.380
     - Clock trees: OCC, inverter trunks and the flow's own tree
   * - bank 0's spans for its read-data buffers, clk_reg trunk at 1 mm
     - GDS, sign-off (all pass but the RTL comparison), own checks pass
     - +0.727
     - 0
     - +0.097
     - 14
     - 0
     - 0.381
     - Clock trees: OCC, inverter trunks and the flow's own tree; ``signoff.csv``
   * - release 1.1, clean checkout of b047100, ``make signoff`` and ``--release``
     - GDS, sign-off (PASS, 30 checks, twice), every own check passes, views
     - +0.727
     - 0
     - +0.097
     - 14
     - 0
     - 0.381
     - Release 1.1
   * - spare cells, 42 clusters of 14 before the clock tree
     - GDS, sign-off of structure, equivalence, RTL, crossings, clocks, slack
       and electrical (PASS), own checks pass
     - +0.703
     - 0
     - +0.085
     - 10
     - 0
     - 0.387
     - Spare cells
   * - new scheduler names, enable checks and spare cells together
     - GDS, clock report (FAIL: clk_core 3.834 ns with the derate)
     - +0.779
     - 0
     - not read
     - 10
     - 0
     - not read
     - Release 1.2 changes
   * - places of the upper inverter of the egress opening (four rules)
     - global route to GDS, clock report
     - +0.78 to +0.90
     - 0
     - not read
     - 16 to 299
     - 0
     - not read
     - Release 1.2 changes
   * - opening's inverter halfway to the south tap, clean checkout of 6bda18b,
       ``make signoff`` with ``--record``
     - GDS, sign-off (PASS, figures recorded), every own check passes
     - +0.897
     - 0
     - +0.060
     - 35
     - 0
     - 0.387
     - Release 1.2 changes; ``signoff.csv``
   * - release 1.2, clean checkout of b1f7548, ``make signoff`` and ``--release``
     - GDS, sign-off (PASS, 30 checks, twice), every own check passes, views
     - +0.897
     - 0
     - +0.060
     - 35
     - 0
     - 0.387
     - Release 1.2
   * - release 1.3 change on release 1.2's database, first gate mapping
     - ECO stage, sign-off (FAIL: electrical, 66.1 fF on a nor2_1)
     - +0.855
     - 0
     - +0.060
     - 3
     - 0
     - 0.387
     - Release 1.3: the bounds-write change in metal
   * - release 1.3 change, flags one cluster east of their write terms (kept)
     - ECO stage, sign-off (PASS, figures recorded), every own check passes on both layouts
     - +0.897
     - 0
     - +0.060
     - 1
     - 0
     - 0.387
     - Release 1.3: the bounds-write change in metal; ``signoff.csv``
   * - release 1.3, clean checkout of b15d207, ``make signoff``, ``--release`` on
       both configurations, ``make eco-views``
     - GDS of both layouts, sign-off (PASS, 30 and 32 checks, twice each),
       every own check passes on both layouts, views
     - +0.897
     - 0
     - +0.060
     - 1
     - 0
     - 0.387
     - Release
   * - release 2.0, first layout: port gates, banking by bit 9, no sizing
     - GDS, sign-off (FAIL: electrical, DRC m4.7, record), clock report (FAIL:
       clk_eth skew 0.645 ns)
     - +1.035
     - 0
     - +0.036
     - 256
     - 2
     - 0.391
     - Release 2.0: power on the workload
   * - release 2.0, tree sized below the taps (two sinking rules)
     - GDS, sign-off (PASS but record), clock report (FAIL: clk_eth skew 0.565
       and 0.599 ns)
     - +0.724
     - 0
     - +0.109
     - 520
     - 0
     - 0.383
     - Release 2.0: power on the workload
   * - release 2.0, reset synchronizer region, tap and span rules (three
       layouts)
     - GDS, clock report (FAIL: clk_core skew 0.809, 0.873 ns; clk_eth skew
       0.597 ns)
     - not read
     - not read
     - not read
     - 232 to 514
     - not checked
     - not read
     - Release 2.0: power on the workload
   * - release 2.0, enable cells moved, keep-out, routability-driven placement
       (six layouts)
     - global route, power, sign-off of two (FAIL: electrical, antenna)
     - not read
     - not read
     - not read
     - 194 to 542
     - not checked
     - not read
     - Release 2.0: power on the workload
   * - release 2.0, far branch with its own upper inverter (kept), ``make
       signoff`` with ``--record`` on 0be54a5
     - GDS, sign-off (PASS, 30 checks, figures recorded), every own check
       passes
     - +1.263
     - 0
     - +0.106
     - 521
     - 0
     - 0.384
     - Release 2.0: power on the workload; ``signoff.csv``
   * - release 2.0, clean checkout of fb57d9d, ``make signoff``, ``--release``,
       ``make views``
     - GDS, sign-off (PASS, 31 checks, twice), every own check passes, views
     - +1.263
     - 0
     - +0.106
     - 521
     - 0
     - 0.384
     - Release
   * - release 2.1, kept layout, ``make signoff --record``
     - GDS, sign-off (PASS, 31 checks), every own check passes
     - +0.981
     - 0
     - +0.075
     - 245
     - 0
     - 0.386
     - Release 2.1: a pin-compatible layout; ``signoff.csv``
   * - release 2.1's flow at placement density 0.58
     - GDS, clock report
     - not timed
     - not timed
     - not timed
     - 961
     - not checked
     - not read
     - Release 2.1: a pin-compatible layout
   * - release 2.1's flow at placement density 0.62
     - GDS, clock report (fails its upper-tree budget)
     - not timed
     - not timed
     - not timed
     - 268
     - not checked
     - not read
     - Release 2.1: a pin-compatible layout
   * - release 2.1, clean checkout of d1f862a, ``make signoff``, ``--release``,
       ``make views``
     - GDS, sign-off (PASS, 32 checks, twice), every own check passes, views
     - +0.981
     - 0
     - +0.075
     - 245
     - 0
     - 0.386
     - Release
   * - release 2.2, first ``make robustness`` on dfadcb9: kept layout and
       densities 0.58 and 0.62
     - GDS of each, sign-off's logic, timing, layout and decks groups on
       each (0.58 fails its antenna check on one net), clock report at 3.7 ns
     - +1.167, +1.014, +0.861
     - 0
     - +0.140, +0.141, +0.146
     - 558, 864, 283
     - 0
     - 0.389
     - Release 2.2: closure that holds when the placement moves
   * - release 2.2, ``make robustness`` on 9a7f1e5, the sign-off reading the
       run-time SRAM abstracts
     - GDS of each, 23 of 23 checks on each, clock report at 3.7 ns on each
     - +1.167, +1.014, +0.861
     - 0
     - +0.140, +0.141, +0.146
     - 558, 864, 283
     - 0
     - 0.389
     - Release 2.2: closure that holds when the placement moves
   * - release 2.2, kept layout, ``make signoff --record`` on 9a7f1e5
     - GDS, sign-off (PASS, 31 checks, figures recorded), every own check
       passes
     - +1.167
     - 0
     - +0.140
     - 558
     - 0
     - 0.389
     - Release 2.2: closure that holds when the placement moves;
       ``signoff.csv``
   * - release 2.2, clean checkout of c2f693c, ``make signoff``,
       ``--release``, ``make views``, ``make robustness``
     - GDS, sign-off (PASS, 32 checks, twice), every own check passes,
       views, the three layouts of the robustness run
     - +1.167
     - 0
     - +0.140
     - 558
     - 0
     - 0.389
     - Release
   * - release 2.3, first layout of the netlist with derated SRAM checks,
       ``make robustness`` (stopped)
     - GDS of each; kept fails the clock report (lower tree 0.086 ns), 0.62
       fails the slew of two din0 pins (1.58 ns); slacks are the ECO
       stage's
     - +0.767, +1.047, +0.516
     - 0
     - +0.141, +0.143, +0.142
     - 798, 249, 694
     - 0, 0, 2 slew
     - 0.389
     - Release 2.3: the SRAM timing budget
   * - release 2.3, band leg with the two read gates, ``make robustness``
     - GDS of each; kept fails taps (19.32 um), then DRC m4.7 after the
       ECO changes; slacks are the ECO stage's
     - +0.984, +0.978, +0.845
     - 0
     - +0.141, +0.143, +0.142
     - 768, 312, 701
     - 1 hole
     - 0.389
     - Release 2.3: the SRAM timing budget
   * - release 2.3, ``make robustness`` on 2e2a85e's flow
     - GDS of each; kept and 0.58 pass 22 of 23 checks with sdc open under
       its tool row, 0.62 fails the clock pin slew (157.97 ps); clock report
       at 3.7 ns passes on each
     - +0.992, +1.030, +0.676
     - 0
     - +0.141, +0.142, +0.141
     - 720, 312, 908
     - 0
     - 0.389
     - Release 2.3: the SRAM timing budget
   * - release 2.3, kept layout, ``make signoff --record`` on 2e2a85e
     - GDS, sign-off (OPEN, 30 passed, sdc under the tool row, figures
       recorded), every own check passes
     - +0.992
     - 0
     - +0.141
     - 720
     - 0
     - 0.389
     - Release 2.3: the SRAM timing budget; ``signoff.csv``
   * - release 2.4, first layout of the mended scheduler (bda2c050aad7)
     - GDS; sign-off groups logic, timing, layout, decks fail antenna
       (net3009, 4983 against 400) and crossings (1,415 in shift)
     - not read
     - 0
     - not read
     - 801
     - not read
     - 0.386
     - Release 2.4
   * - release 2.4, ``make robustness`` on b6689ed's flow
     - GDS of each; kept and 0.58 pass 22 of 23 checks with sdc open under
       its tool row, 0.62 fails the clock pin slew (150.39 ps) and the tap
       check (27.6 um); clock report at 3.7 ns passes on each
     - +0.863, +0.801, +0.601
     - 0
     - +0.141, +0.142, +0.140
     - 701, 208, 398
     - 0
     - 0.386
     - Release 2.4
   * - release 2.4, kept layout, ``make signoff --record`` on a9f619e
     - GDS, sign-off (OPEN, 30 passed, sdc under the tool row, figures
       recorded); the capture check's pattern then mended, every own check
       passes
     - +0.863
     - 0
     - +0.141
     - 701
     - 0
     - 0.386
     - Release 2.4; ``signoff.csv``
   * - release 2.5, first layout of the new deadline check (c3baa0361cd9)
     - GDS; sign-off groups logic, timing, layout, decks and the record run
       fail clocks (158.64 ps of clock pin slew at ten match table
       registers)
     - not read
     - not read
     - not read
     - 601
     - 0
     - not read
     - Release 2.5
   * - release 2.5, ``make robustness`` on 8a4bd6d's flow
     - GDS of kept and 0.58, each passing 22 of 23 checks with sdc open
       under its tool row and the clock report at 3.7 ns; the flow at 0.62
       stops in the ECO stage (overflow 186 tracks, setup -1.440 ns before
       the ECO)
     - +0.660, +1.390, not reached
     - 0
     - +0.142, +0.144, not reached
     - 610, 579, 1,120
     - 0
     - 0.391
     - Release 2.5
   * - release 2.5, kept layout, ``make signoff --record`` on 8a4bd6d
     - GDS, sign-off (OPEN, 30 passed, sdc under the tool row, figures
       recorded); the SRAM budget and spare table then made from the new
       layout, every own check passes
     - +0.660
     - 0
     - +0.142
     - 610
     - 0
     - 0.391
     - Release 2.5; ``signoff.csv``
