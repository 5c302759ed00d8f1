Spare cells
===========

The layout of release 1.1 gained 42 clusters of 14 spare cells (588 cells,
2.1% of the routed layout's standard cells) in a stage of its own,
``9_spares``, between timing repair and the clock tree. The mix, the pitch and
the keep-outs are derived in the specification (Chinaberry-FHI
specification, Spare cells). Every layout below was built from synthesis with
``make final THREADS=4`` and judged with ``make check-clock-report`` and the
first global route's overflow in ``build/flow/logs/12_global_route.log``.

These runs were made on the release 1.1 RTL. The layout that went into
release 1.2, with the scheduler's new register names and the enable checks as
well, is compared with release 1.1 in the run record Release 1.2 changes.

Attempts
--------

The first two layouts left the spare flops' clock pins open, because the
stage connected only pins of signal type and a clock pin has a type of its
own. Their trees were those of release 1.1, and global routing still ended
with 79 and 53 tracks of overflow at the mouth of bank 1's channel above slice
1. The channel clusters of the first were then dropped, since the channels hold
no cells by design.

With the clock pins on the root nets, the tree stage counted the spare flops
as registers. They moved the boundaries of the four parts of the core trunk,
so that an SRAM pin and two clock gates changed parts, and the south tap drove
seven upper inverters instead of six. clk_core insertion rose to 3.665 ns
(3.848 ns with the derate, over the 3.8 ns limit), with 0.770 ns of skew, a tap
spread of 0.221 ns and a hold miss of 0.024 ns on sym_time at the fast corner.
Moving the spine's grid away from the columns did not help the overflow. The
tree stage now gives the spare flops no weight in the split and hangs them on
the tree once the leaves of the design's own registers are formed, which keeps
exactly the taps, leaves, branches and upper inverters of release 1.1.

The first sign-off of such a layout failed on two faults. Hung on the nearest
leaf however far, 38 spare flops saw more than the 150 ps of clock pin slew at
the typical corner, up to 302 ps at ``spare_20.sdfrtp_1/CLK``: in the third
part of the core trunk the registers stand behind clock gates and the tap has a
single register leaf. A spare flop now joins a leaf buffer only within 60 um,
half a leaf's span, and the others get 23 leaf buffers of their own on the
nearest branch inverters. One pin (``u_scheduler._3127_/B1``) had 1.751 ns of
slew against 1.5 ns, because the net from a repair buffer in the east gap
beside the descriptor to its load in the spine was routed around bank 1
through the east edge and the channel above slice 1. The exit of the gap into
the spine was full, with a cluster beside it. The gaps' mouths are now kept
clear like those of the channels, which moved the two clusters beside them by
4 and 14 um.

Two clusters stand in the opening of slice 0's egress, where the latest
clk_core sinks are. Without them clk_core insertion was 3.496 ns with 9 tracks
of overflow, but 207 registers had no cluster within 100 um. With three there,
at the spine's pitch, overflow rose to 73 tracks, so a strip takes points up
to twice the reach apart.

=============================================  ========  =================================  =================
Layout                                         Clusters  clk_core raw / derated, skew (ns)  Overflow (tracks)
=============================================  ========  =================================  =================
release 1.1                                    0         3.488 / 3.663, 0.587               14
channels too, clock pins open                  47        not measured                       79
spine and opening, clock pins open             42        not measured                       53
flops counted as registers                     42        3.665 / 3.848, 0.770               46
the same, spine 40 um from the columns         32        not measured                       87
the same, spine 30 um from the columns         42        not measured                       59
flops weightless, on the nearest leaf          42        3.554 / 3.732, 0.678               13
the same, no cluster in the opening            40        3.496 / 3.670, 0.584               9
the same, three in the opening                 43        3.548 / 3.725, 0.683               73
gaps' mouths kept clear                        42        3.543 / 3.720, 0.666               9
far spare flops on leaves of their own (kept)  42        3.543 / 3.720, 0.666               10
=============================================  ========  =================================  =================

Noise of a run
--------------

Release 1.1 was placed again with two other seeds of global placement, and
nothing else changed, to give the spread of a run. clk_core insertion moved by
up to 0.25 ns and setup slack at the slow corner by 0.17 ns, while overflow
stayed between 7 and 14 tracks. The last column is the layout with spares:

=====================================  ======================  ============  ======================  ======================
Figure                                 Release 1.1             Seed 2        Seed 3                  With spares
=====================================  ======================  ============  ======================  ======================
clk_core insertion, derated (ns)       3.488, 3.663            3.569, 3.748  3.741, 3.928            3.543, 3.720
clk_core skew (ns)                     0.587                   0.647         0.831                   0.666
clk_eth insertion, derated (ns)        3.039, 3.191            3.023, 3.175  3.015, 3.165            3.054, 3.207
clk_eth skew (ns)                      0.471                   0.329         0.350                   0.467
global-route overflow (tracks)         14                      8             7                       10
setup, func: slow, typical, fast (ns)  +0.727, +3.276, +4.171  not run       +0.899, +3.067, +3.973  +0.703, +3.026, +3.955
hold, func: slow, typical, fast (ns)   +0.485, +0.216, +0.097  not run       +0.497, +0.199, +0.103  +0.464, +0.187, +0.085
=====================================  ======================  ============  ======================  ======================

Seed 3 misses the insertion limit of 3.8 ns with the derate, so the 0.14 ns
that release 1.1 keeps is partly the luck of its placement.

Before and after
----------------

Clock figures from ``make check-clock-report``, slacks, slew and port
registers from ``signoff run signoff/chinaberry_fhi.toml -j 4 --only
structure,equiv,rtl,crossings,clocks,slack,electrical``, on the release 1.1
layout and on the layout with spares:

============================================  ==========================  ==========================
Figure                                        Release 1.1                 With spares
============================================  ==========================  ==========================
clk_core insertion, func and capture          3.488 ns, 3.663 ns derated  3.543 ns, 3.720 ns derated
clk_core skew, tap spread                     0.587 ns, 0.123 ns          0.666 ns, 0.139 ns
clk_eth insertion, func and capture           3.039 ns, 3.191 ns derated  3.054 ns, 3.207 ns derated
clk_eth skew                                  0.471 ns                    0.467 ns
setup, func and capture: slow, typical, fast  +0.727, +3.276, +4.171 ns   +0.703, +3.026, +3.955 ns
setup, shift: slow, typical, fast             +4.031, +4.943, +5.258 ns   +4.031, +4.943, +5.258 ns
hold, func: slow, typical, fast               +0.485, +0.216, +0.097 ns   +0.464, +0.187, +0.085 ns
hold, capture: slow, typical, fast            +0.485, +0.216, +0.097 ns   +0.475, +0.187, +0.085 ns
hold, shift: slow, typical, fast              +0.485, +0.216, +0.104 ns   +0.475, +0.201, +0.104 ns
TNS, every mode and corner                    0                           0
clock pin slew, typical corner                136 ps                      137 ps
port registers from the mean arrival          0.404 ns                    0.443 ns
electrical                                    28 of 28 items              28 of 28 items
global-route overflow                         14 tracks                   10 tracks
detailed-route violations, antennas           0, 0                        0, 0
utilization, placed (project's rule)          43.8%                       44.5%
standard cells, routed                        26,865                      27,586, of them 588 spares
============================================  ==========================  ==========================

The tree has the structure of release 1.1, and the latest clk_core sink is
still a skid register of the egress behind a clock gate copy in the south
part. clk_core insertion and skew lie within the spread of the seeds. Setup at
the slow corner lost 0.024 ns on the path of release 1.1 (``u_match.match_valid``
to the writer's used-line count), within the spread. Hold at the fast corner
lost 0.012 ns on the rx_* inputs, which is 0.012 ns below the lower of the two
seeds, and utilization rose by the spares' 0.005 mm2.

Excerpts
--------

The spare stage (``build/flow/logs/9_spares.log``)::

    spares: 7814 registers behind 3 clock roots
    spares: spare_40 at (1342.0, 23.0) on clk_core, 72 registers within 100 um
    spares: spare_41 at (1540.0, 23.0) on clk_core, 92 registers within 100 um
    spares: 42 clusters of 14 cells, 588 cells in all, 2.35% of 25045 cells
    spares: 43 of 7814 registers farther than 100 um from a cluster, the farthest u_scheduler.u_deadline.time_pin\[7\]$_DFF_P_ at 571 um

The clock tree (``build/flow/logs/10_clock.log``), whose inverters, register
leaves and clock gates are those of release 1.1::

    clock: clk_core_trunk_0_0 drives 6 inverters over 2 levels, 56 register leaves, 10 SRAM pins, 107 clock gates, 20 spare flops, 0 spare leaves
    clock: clk_core_trunk_1_0 drives 6 inverters over 2 levels, 17 register leaves, 4 SRAM pins, 304 clock gates, 24 spare flops, 8 spare leaves
    clock: clk_core_trunk_2_0 drives 6 inverters over 2 levels, 1 register leaves, 1 SRAM pins, 371 clock gates, 16 spare flops, 7 spare leaves
    clock: clk_core_trunk_3_0 drives 8 inverters over 2 levels, 15 register leaves, 3 SRAM pins, 315 clock gates, 12 spare flops, 4 spare leaves
    clock: clk_eth_trunk_3 drives 5 inverters over 2 levels, 16 register leaves, 0 SRAM pins, 234 clock gates, 12 spare flops, 4 spare leaves

The clock report::

    tree   func     slow    clk_core    6453   2.877   3.543   3.720   0.666  within limits
    tree   func     slow    clk_eth     1343   2.587   3.054   3.207   0.467  within limits
    func     clk_core  spread    0.139  4 taps, budget 0.200, PASS

The sign-off, with no entry for the spares::

    PASS  structure    7 of 7 items passed, 14 s
    PASS  crossings    13 of 13 items passed, 32 s
    PASS  equiv        6 of 6 items passed, 66 s
    PASS  rtl          6 of 6 items passed, 110 s
    PASS  slack        66 of 66 items passed, 152 s
    PASS  electrical   28 of 28 items passed, 152 s
    PASS  clocks       24 of 24 items passed, 311 s
    figures: period_ns=12.207 setup_slack_ns=0.70308 hold_slack_ns=0.084785

Checks
------

Every own check that the spares touch passed on the final layout:

- ``make check-clock-domains``: the 84 spare flops behind u_occ_core (72) and
  u_occ_eth (12) see clk_core or clk_eth in func and capture and clk_scan in
  shift, like their neighbours.
- ``make check-scan-shift``: eight chains of 976 to 978 flops, with
  ``scan chains: 84 spare flops on no chain``; ``make check-scan-shift-bad``
  rejects a flop that the stitching missed and lets a spare stand outside.
- ``make check-four-state`` and ``make check-occ-gate``: passed, 1,024 pulses in
  512 captures at the slow and the fast corner and none on the other domain.
- ``make check-clock-report``: passed.
- ``make check-floorplan``: passed on ``9_spares.def``, with 84 spare flops
  outside the chains and 44.5% utilization.
- ``make spare-table``: 42 clusters, each whole, fixed, unresized and tied off,
  with the flops on clk_core (36 clusters) or clk_eth (6); the same script
  rejected a resized and a free spare. The 588 spare cells stand in the final
  DEF exactly as the spare stage placed them.
- ``make early`` on ``9_spares.def``: lock, placement, constrained, sdc and
  exceptions passed.

The stage's own check, that no spare cell lies in a keep-out, stopped the
second run on ``spare_6``, which legalization had moved into the spine lane.
The keep-outs are now blocked during legalization.

What failed and what is not checked
-----------------------------------

The whole sign-off was not run: DRC, LVS, antennas, IR drop, power, the
release bars and the hand-off views are unchecked on this layout, and so is
the clock power of the 84 spare flops and their 23 leaf buffers. No
metal-only fix has been made on the spares yet, so the steps in the
integration notes and the frozen section are untried. The spread of a run
rests on two seeds of release 1.1. 43 registers have no cluster within 100 um
(specification, Spare cells).

Reproduction::

    make final THREADS=4
    make check-clock-report check-clock-domains check-scan-shift check-scan-shift-bad check-four-state check-occ-gate
    make check-floorplan spare-table early
    signoff run signoff/chinaberry_fhi.toml -j 4 --only structure,equiv,rtl,crossings,clocks,slack,electrical
