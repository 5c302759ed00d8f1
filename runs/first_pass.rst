First full pass
===============

The flow now runs from synthesis to the GDS in one make call (``make final``)
in about a minute and a quarter on 8 threads, and ``make signoff`` judges the
result. Each stage keeps its database and DEF in ``build/flow``:

=====================  ==============================================================
Stage                  Work
=====================  ==============================================================
``8_place``            OCCs to the corner, port buffers, repair_design, legalization
``9_repair``           setup repair on placement parasitics, both corners loaded
``10_clock``           trunks, trees, clock port buffers
``11_clock_repair``    constraints read again behind the tree, setup and hold repair
``12_global_route``    global routing, repair on the routes, antenna repair
``13_route``           detailed routing, antenna check
``14_fill``            fill cells, and the DEF and streamed GDS in ``final/``
=====================  ==============================================================

Clock trees
-----------

The two OCCs and the register clock mux are moved to the south-west corner,
beside the clock ports, before the first legalization. From each root a trunk
of clkbuf_16 cells is placed by script along fixed lanes: the south channel and
the middle of the east strip for clk_core, the west and north channels for
clk_eth, and the south channel for clk_reg. The trunk nets are held to met3 and
met4, so horizontal legs run on met3 and vertical ones on met4. The tree builder
then builds a tree below each tap, and below every clock gate, with a skew limit
of 0.3 ns and a slew aim of 0.19 ns at the slow corner. The trees behind the
gates are built first, so that the trees above them see their insertion delay.
The SRAM clock pins are sinks of the clk_core register tree, each on a leaf of
its own.

The trunks of the fourth pass:

========  ============================================  ============
Clock     Trunk (um)                                    Buffers
========  ============================================  ============
clk_core  (55, 21) to (1736, 21) to (1736, 1184)        6, 600 apart
clk_eth   (23, 22) to (23, 2010) to (693, 2010)         7, 600 apart
clk_reg   (59, 21) to (1652, 21)                        17, 100 apart
========  ============================================  ============

The register clock's trunk has short steps on purpose. In shift all trees run
on clk_scan, and its port registers must lie within 1.2 ns of the mean arrival
there, which the core tree sets. The first pass built it with 600 um steps, and
sign-off found reg_rdata's registers 3.0 ns early.

The insertion delay misses the 3.8 ns budget of the design review: registers
behind the FIFO's read gate see 8.1 ns at the slow corner in the fourth pass,
because both the tap and the gate's own tree span the die to reach FIFO
registers that the placer spreads along the north and west channels.

Results
-------

Four passes ran, each from synthesis of the RTL of its time to ``make
signoff``. Slacks come from the flow's own reports at the slow corner, with both
corners loaded and the hold margin of 0.1 ns.

====================================  =========  =========  =========  =========
Figure                                Pass 1     Pass 2     Pass 3     Pass 4
====================================  =========  =========  =========  =========
cells after synthesis                 21,818     21,818     21,848     21,957
clk_core WNS, placed (ns)             +1.725     +1.714     +1.627     +1.472
clk_core WNS, behind the tree (ns)    +0.392     +0.309     +0.085     +0.564
clk_core WNS, global route (ns)       +0.793     +0.682     +0.098     +0.394
hold WNS, global route (ns)           +0.10      +0.11      +0.10      +0.10
overflow, global route (tracks)       170        55         499        100
router violations                     0          0          0          0
wire length (m)                       2.35       not kept   2.29       2.29
utilization, routed                   27.0%      not kept   27.2%      27.3%
sign-off checks passed                17         25         26         29 of 29
====================================  =========  =========  =========  =========

The first sign-off run passed lock, design, size, structure, crossings,
equivalence with the netlist and with the RTL, placement, grid, antenna,
routing, corners, parasitics, macros, sdc, constrained and exceptions. It
failed on these, which the second pass addressed:

* slack: the path from a lockup latch into a clk_reg scan input was timed in
  func and capture mode (-6.9 ns). The mode constraints now bound the paths out
  of the lockup latches as crossings, which they are, and these carry nothing
  while scan_en is low.
* slack: hold in shift from scan_in[2] (-0.21 ns at the slow corner). The
  tester's budget now holds scan data from 1 ns after the clock edge.
* clocks: 141 register clock pins over 150 ps at the typical corner (the tree
  aimed at 0.25 ns at the slow one, now 0.19), OCC control registers on the
  first buffer of the raw clocks, and the port skew of the register clock in
  shift.
* electrical: 47 ports with no buffer. Data ports now get buffers before the
  first repair, and each clock port gets one with the tree.
* drc: four npc.2 markers between hold buffers and and2_0 cells, which now get
  the placement padding that tie cells have.
* lvs: the GDS carried the SRAMs' LEF pins in place of their layout, because
  their LEF names no FOREIGN view. Every cell now comes from its GDS library.

The testbench did not build in the first run, so bench, coverage, mutants,
gatesim, power, ir and the goals did not run. In the second run it did, and
those passed but mutants. Still failing then were the register clock's port
skew in shift (1.30 ns against 1.2, fixed by the 100 um trunk steps), the
lockup paths with no crossing bound (a full false path had taken the bound away)
and rtl, whose layout was older than the register file's RTL.

The third run passed 26 checks. It failed slack on one path in capture mode,
from the last flop of chain 5 to scan_out[5] (-0.20 ns at the slow corner),
bench on a pending row that no longer failed, and mutants (23 of 30 caught),
which belongs to the testbench. The bound on ports that carry nothing in a mode
now counts from the register's clock pin, because nothing samples them against
the tree there. A run of slack, sdc, constrained and exceptions alone on the
same layout then passed all four.

The fourth pass, on the RTL with the scheduler's later fixes, passed every
check (SIGNOFF PASS, 29 checks, four not applicable). Its figures were recorded
in ``runs/signoff.csv``:

=============================  ===============
Figure                         Value
=============================  ===============
setup slack, all modes         +0.780 ns
hold slack, all modes          +0.110 ns
cells in the netlist           21,948
cell area                      0.393 mm2
core area                      4.10 mm2
wire length                    2.29 m
power                          117 mW
egress beats per 1,000 cycles  1,000
largest latency                13 cycles
=============================  ===============

Reproduction
------------

::

    make final THREADS=8
    make signoff

Still open: the clock insertion delay (8.1 ns against 3.8) and the skew between
gated and free branches of the core tree, and the utilization (23.5% placed,
27.3% routed, run record Floorplan: channels sized from the macro pins). Not
checked here: the scan chains in simulation, and any ECO.
