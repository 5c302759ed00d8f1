Release 2.5
===========

Release 2.5 of ``chinaberry_fhi`` gives a deadline check in every cycle after
a numerology change and groups the clock gate copies closer together, with
release 2.1's pins, pin shapes, pin order and outline (run record Release 2.5,
design review rows P1 to P4). Commit 9e57fd6 was cloned beside the project
and built with the machine's tools only, at eight threads, the thread count of
the recorded run, with an empty home folder. It holds 8a4bd6d's RTL,
constraints and flow, on which the run was recorded, the SRAM budget's
identity of that layout and its tables, and the pending rows.

``make signoff`` built release 2.0's layout from fb57d9d as the frozen check's
start (its sha256 c62c9cb2eb1a... checked), built release 2.5 from synthesis
to GDS, ran the sign-off command and the project's own checks in 42.9
minutes, and exited with 0. Its final DEF is byte for byte that of the
recorded run on 8a4bd6d (sha256 c07f06828083...), and its SRAM budget table
is byte for byte the committed one. The verdict is not PASS::

    PASS  lock         3 of 3 items passed, 0 s
    OPEN  sdc          32 of 35 items passed
        fail derate/func: sky130_sram_2kbyte_1rw1r_32x512_8 -early -cell_check, sky130_sram_1kbyte_1rw1r_32x256_8 -early -cell_check: the derate helps, by 10%
    SIGNOFF OPEN chinaberry_fhi (not signed off): 31 passed; open: sdc; not applicable: rebuilt, levels

The open items are the tool row of ``signoff/pending``. Every own check
passed, among them::

    scan-shift: passed
    four-state: passed
    clock report: passed
    clock domains: passed
    sram budget: passed, 6248 figures in build/checks/sram_budget/budget.csv, the full table in build/checks/sram_budget/budget.txt
    occ gate: passed at the slow corner
    occ gate: passed at the fast corner
    occ rtl: passed
    capture macros: the rule-following loads passed at the slow corner
    capture macros: the bad load failed at the slow corner on the write of bank 0 slice 0 left open, as it should
    capture macros: the rule-following loads passed at the fast corner
    reset report: passed
    floorplan check passed
    the spare cells of build/flow/final/chinaberry_fhi.def pass, and doc/spare_cells.rst is their table
    prove-lead-mutant: the mutant's flag differs in a reachable cycle and its ports never do
    catch-reg-clock-mutant: the register clock mux's bench failed on the mutant, as it should
    catch-closing-mutant: a_read_closed of u_bank1_slice2 failed 252 times on the mutant, as it should

``signoff run --release`` then took 19.0 minutes on the same build and
failed with the release bars, under which a pending row excuses nothing::

    PASS  lock         3 of 3 items passed, 1 s
    FAIL  sdc          32 of 35 items passed, 752 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL chinaberry_fhi (not signed off): 31 passed; failed: sdc; not applicable: rebuilt, levels

``make views THREADS=8`` then built the hand-off views in the same checkout in
4.4 minutes, with no new layout, since the checkout never moved, and read
each one back (``views: read-back of build/views passed``). The LEF has sha256
854bf31f0a8b...; ``make pin-map`` on it gives the committed pin map with every
pin row unchanged, only the LEF's sha256 line new. The views are those of
release 2.4's table: GDS, LEF, Liberty for func, shift and capture at three
corners, netlists without and with supply pins, SPEF at three corners and SDC
per mode with the port budgets resolved.

CI (``.ci/run`` on a clean clone of d2af9a3, the head after the release's run
record, with an empty home folder) exited with 0 in 10.6 minutes. The commits
after 9e57fd6 change documents and run records only.

The robustness run of release 2.5 was made in the project's own checkout on
the flow of 8a4bd6d, which 9e57fd6 builds alike, and was not repeated here.
It passes the kept layout and the layout at placement density 0.58, and the
flow stops at 0.62 in its ECO stage, the row ``robustness-density`` of
``signoff/pending`` (run record Release 2.5, Robustness run).

Release 2.4
===========

Release 2.4 of ``chinaberry_fhi`` mends two faults of the scheduler, times
scan_en in the shift mode and adds an antenna stage to the flow, with release
2.1's pins, pin shapes, pin order and outline (run record Release 2.4, design
review rows N1 to N8). Commit 1b9f499 was cloned into an empty folder and
built with the machine's tools only, at eight threads, the thread count of the
recorded run, with an empty home folder. It holds a9f619e's RTL, constraints
and flow, on which the run was recorded, and the capture check's mended
pattern. CI (``.ci/run`` on a clean clone of 3002cfa, the head after the
release's documents, with an empty home folder) exited with 0 in 9.3
minutes. The commits after 1b9f499 change documents and run records only.

``make signoff`` built release 2.0's layout from fb57d9d as the frozen check's
start (its sha256 c62c9cb2eb1a... checked), built release 2.4 from synthesis
to GDS, ran the sign-off command and the project's own checks in 38.5
minutes, and exited with 0. Its final DEF is byte for byte that of the
recorded run on a9f619e (sha256 ee2b2aa05b8c...), and its SRAM budget table
is byte for byte the recorded one. The verdict is not PASS::

    OPEN  sdc          32 of 35 items passed
        fail derate/func: sky130_sram_2kbyte_1rw1r_32x512_8 -early -cell_check, sky130_sram_1kbyte_1rw1r_32x256_8 -early -cell_check: the derate helps, by 10%
    SIGNOFF OPEN chinaberry_fhi (not signed off): 30 passed; open: sdc; not applicable: lock, rebuilt, levels

The clone stood in a cache folder with no lock beside it, so the lock check
had nothing to compare there; moved beside the project, the same checkout
passed it in the release run below. The open items are the tool row of
``signoff/pending``. Every own check passed, among them::

    scan-shift: passed
    four-state: passed
    clock report: passed
    clock domains: passed
    sram budget: passed, 6248 figures in build/checks/sram_budget/budget.csv, the full table in build/checks/sram_budget/budget.txt
    capture macros: the rule-following loads passed at the slow corner
    capture macros: the bad load failed at the slow corner on the write of bank 0 slice 0 left open, as it should
    catch-closing-mutant: a_read_closed of u_bank1_slice2 failed 252 times on the mutant, as it should

    occ gate: passed at the slow corner
    occ gate: passed at the fast corner
    capture macros: the rule-following loads passed at the fast corner
    reset report: passed
    floorplan check passed
    the spare cells of build/flow/final/chinaberry_fhi.def pass, and doc/spare_cells.rst is their table

``signoff run --release`` then took 19.1 minutes on the same build, moved
beside the project, and failed with the release bars, under which a pending
row excuses nothing::

    PASS  lock         3 of 3 items passed, 0 s
    FAIL  sdc          32 of 35 items passed, 643 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL chinaberry_fhi (not signed off): 31 passed; failed: sdc; not applicable: rebuilt, levels

``make views THREADS=8`` then built the hand-off views in the moved
checkout in 4.6 minutes, laying the block out again from synthesis because
the build's stamps hold absolute paths, to the same final DEF (sha256
ee2b2aa05b8c...), and read each one back (``views: read-back of build/views
passed``). The LEF has sha256 ea546c480f52...; ``make pin-map`` on it gives
the committed pin map with every pin row unchanged, only the LEF's sha256
line new. The views are those of release 2.3's table: GDS, LEF, Liberty for
func, shift and capture at three corners, netlists without and with supply
pins, SPEF at three corners and SDC per mode with the port budgets resolved,
the shift SDC now with scan_en's budget.

The robustness run of release 2.4 was made in the project's own checkout on
the flow of b6689ed, which 1b9f499 builds alike, and was not repeated here.
It passes the kept layout and the layout at placement density 0.58 and fails
the one at 0.62 on the clock pin slew at the typical corner (150.39 ps at
five pins, limit 150 ps) and on the tap check (27.6 um, limit 15 um), the
rows ``robustness-clock-slew`` and ``robustness-taps`` of
``signoff/pending`` (run record Release 2.4, Robustness run).

Release 2.3
===========

Release 2.3 of ``chinaberry_fhi`` is a new layout of release 2.0's RTL with
release 2.1's pins, pin shapes, pin order and outline, with the SRAM macros'
checks derated and each macro's timing budget for new views (run record
Release 2.3: the SRAM timing budget, design review rows M1 to M16 and U1 to
U8). Commit a07372e was cloned into an empty folder beside the project and
built with the machine's tools only, at eight threads, the thread count of the
recorded run, with an empty home folder as CI gives. It holds aef64da's RTL,
constraints and flow, whose clean checkout gave the same results below, and
adds documents, run records and one row in ``signoff/pending``: the early run
counts only pending rows named for it, so CI's ``make early`` failed on
aef64da on the same sdc items, and a07372e names the tool row for the early
run too. CI (``.ci/run`` on a clean clone of
a07372e with an empty home folder) exited with 0 in 6.1 minutes. The commits
after a07372e change documents and run records only.

``make signoff`` built release 2.0's layout from fb57d9d as the frozen check's
start (its sha256 c62c9cb2eb1a... checked), built release 2.3 from synthesis
to GDS, ran the sign-off command and the project's own checks in 28.3
minutes on a07372e (33.8 on aef64da), and exited with 0. Its final DEF is byte for byte that of the
recorded run on commit 2e2a85e (sha256 7e50c295f807...), and its SRAM budget
table is byte for byte the recorded one. The verdict is not PASS::

    OPEN  sdc          32 of 35 items passed
        fail derate/func: sky130_sram_2kbyte_1rw1r_32x512_8 -early -cell_check, sky130_sram_1kbyte_1rw1r_32x256_8 -early -cell_check: the derate helps, by 10%
    PASS  faults       4 of 4 items passed, 134 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN chinaberry_fhi (not signed off): 31 passed; open: sdc; not applicable: rebuilt, levels

The open items are the tool row of ``signoff/pending``: the sdc check reads
the macros' early check derate of 0.90 as help, while every hold value of the
views is negative, so the factor raises each hold requirement (``make
check-sram-hold``). Every own check passed, among them::

    scan-shift: passed
    four-state: passed
    clock report: passed
    clock domains: passed
    sram hold: rejected the positive and the unparsed hold value, as it should
    sram budget: func at slow agrees with the sign-off, worst setup slack 0.992445 ns (setup_slack_func_ss_100C_1v60_ns 0.992445 ns), ...
    sram budget: passed, 6248 figures in build/checks/sram_budget/budget.csv, ...
    sram budget stopped on another layout, an unsigned layout, other build parameters, missing parasitics, a timed net
      without parasitics, constraints unlike the sign-off's, a worst slack unlike the sign-off's and defective figures, as it should
    occ gate: passed at the slow corner
    occ gate: passed at the fast corner
    occ rtl: Verilator +test=core from start 0: BENCH PASS
    occ module: +test=core passed
    occ park: parked low passes, and parked high passes one stray edge, as the protocol expects
    capture macros: the rule-following loads passed at the slow corner
    capture macros: the rule-following loads passed at the fast corner
    reset report: passed
    supply pins: the shapes of build/flow/final/chinaberry_fhi.def are release 2.0's
    floorplan check passed
    the spare cells of build/flow/final/chinaberry_fhi.def pass, and doc/spare_cells.rst is their table
    catch-closing-mutant: a_read_closed of u_bank1_slice2 failed 252 times on the mutant, as it should

``signoff run --release`` then took 12.2 minutes on the same build (15.4 on aef64da) and failed
with the release bars, under which a pending row excuses nothing::

    FAIL  sdc          32 of 35 items passed
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL chinaberry_fhi (not signed off): 31 passed; failed: sdc; not applicable: rebuilt, levels

``make views THREADS=8`` then built the hand-off views from aef64da's checkout
(the same final DEF) in 4.2 minutes, and read each one back (``views: read-back of build/views
passed``). The LEF has sha256 cd8cd43a0a2f...; ``make pin-map`` on it gives
the committed pin map with every pin row unchanged, only the LEF's sha256
line new. The views are those of release 2.2's table: GDS, LEF, Liberty for
func, shift and capture at three corners, netlists without and with supply
pins, SPEF at three corners and SDC per mode with the port budgets resolved.

The robustness run of release 2.3 was made in the project's own checkout on
the flow of 2e2a85e and was not repeated here. It passes the kept layout and
the layout at placement density 0.58 and fails the one at 0.62 on the clock
pin slew at the typical corner (157.97 ps at three pins, limit 150 ps), the
row ``robustness-clock-slew`` of ``signoff/pending`` (run record Release 2.3,
Robustness run).

=====================================  ==========================================
Figure                                 Release 2.3 (release 2.2)
=====================================  ==========================================
sign-off verdict                       OPEN, 31 passed, sdc under the tool row (PASS, 32)
power on the workload                  91.8 mW (92.0 mW), goal at most 100 mW
setup, slow, func / capture / shift    +0.992 / +0.992 / +4.204 ns
hold, fast, func / capture / shift     +0.141 / +0.141 / +0.141 ns
clk_core insertion, derated, skew      3.371, 3.539, 0.563 ns (3.412, 3.582, 0.545)
clk_eth insertion, derated, skew       2.824, 2.965, 0.260 ns (2.852, 2.995, 0.239)
worst clock pin slew, typical          135.2 ps (138.0 ps)
cells synthesized, placed              22,028, 28,507 (22,028, 28,574)
global-route overflow, first route     720 tracks (558), 434 and 396 later
registers beyond 100 um of a spare     0 of 7,846
core reset arrival, slow               3.452 ns (3.443 ns)
IR drop, VDD                           0.088% (0.092%)
DRC, LVS, antennas, router             0, clean, 0, 0
coverage, mutants                      100% / 100%, 27 of 30 and 20 of 20
=====================================  ==========================================

Not met in this release, as the run record lists: the sign-off's verdict is
OPEN on the tool row; the robustness run fails at density 0.62; global
routing ends over the adjusted capacity in every route of the routing stage
on all three layouts (``route-overflow``). Release 2.2 stays buildable from
c2f693c, release 2.1 from d1f862a, release 2.0 from fb57d9d, release 1.3 from
b15d207 and release 1.2 from b1f7548.

Release 2.2
===========

Release 2.2 of ``chinaberry_fhi`` is a new layout of release 2.0's RTL with
release 2.1's pins, pin shapes, pin order and outline, whose closure holds
when the placement moves (run record Release 2.2: closure that holds when the
placement moves, design review rows N1 to N6, Q1 to Q8 and T1 to T10). Commit
c2f693c was cloned into an empty folder beside the project and built with the
machine's tools only, at eight threads, the thread count of the recorded run,
with an empty home folder as CI gives. The commits after c2f693c change
documents, run records and the generated pin map only.

``make signoff`` built release 2.0's layout from fb57d9d as the frozen check's
start (its sha256 c62c9cb2eb1a... checked), built release 2.2 from synthesis
to GDS, ran the sign-off command and the project's own checks in 30.7 minutes,
and exited with 0. Its final DEF is byte for byte that of the recorded run on
commit 9a7f1e5 (sha256 e1c2bbebcd6c...)::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  frozen       4 of 4 items passed, 129 s
    PASS  faults       4 of 4 items passed, 168 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS chinaberry_fhi: 32 passed; not applicable: rebuilt, levels

The own checks printed::

    scan-shift: passed
    four-state: passed
    four-state: passed
    clock report: passed
    clock domains: passed
    occ gate: passed at the slow corner
    occ gate: passed at the fast corner
    occ rtl: passed
    occ module: +test=core passed
    occ module: +test=eth passed
    capture macros: the rule-following loads passed at the slow corner
    capture macros: the bad load failed at the slow corner on the write of bank 0 slice 0 left open, as it should
    capture macros: the rule-following loads passed at the fast corner
    capture macros: the bad load failed at the fast corner on the write of bank 0 slice 0 left open, as it should
    reset report: passed
    the reset report rejected the core arrival over 1 ns, as it should
    supply pins: the shapes of build/flow/final/chinaberry_fhi.def are release 2.0's
    supply pins: a layout with one met5 strap and its edge pins removed differs, as it should
    check_floorplan.py rejected the bad floorplan, as it should
    floorplan check passed
    the spare cells of build/flow/final/chinaberry_fhi.def pass, and doc/spare_cells.rst is their table
    prove-lead-mutant: the mutant's flag differs in a reachable cycle and its ports never do
    catch-read-sync-mutant: the overflow run failed on the mutant, as it should
    catch-reg-clock-mutant: the register clock mux's bench failed on the mutant, as it should
    catch-closing-mutant: a_read_closed of u_bank1_slice2 failed 252 times on the mutant, as it should

``signoff run --release`` then took 21.1 minutes on the same build and passed
with the release bars, nothing open::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS chinaberry_fhi: 32 passed; not applicable: rebuilt, levels

``make robustness THREADS=8`` then built the layouts at placement densities
0.58 and 0.62 beside the kept one in the same checkout, judged each by the
sign-off's logic, timing, layout and decks groups and by the clock report at
3.7 ns, and exited with 0 in 36.6 minutes. Each sign-off run read its own
layout's DEF, GDS, netlist and SRAM abstracts, and both perturbed DEFs are
byte for byte those of the robustness run on 9a7f1e5::

    layout           sign-off  clock  DEF sha256    routing stage (adjusted capacity)      ECO (raw capacity)
    kept             pass      pass   e1c2bbebcd6c  first 558, repair 395, electrical 365  round1 0
    perturbed_0.58   pass      pass   a5164291ed1c  first 864, repair 577, electrical 470  round1 0
    perturbed_0.62   pass      pass   942427be7ebe  first 283, repair 370, electrical 368  round1 0, round2 0, round3 0
    robustness: every layout passed

CI (``.ci/run`` on a clean clone of c2f693c with an empty home folder) exited
with 0 in 8.5 minutes. The figures of the release against release 2.1
(sign-off, clock report, reset report and spare check):

=====================================  ==========================================
Figure                                 Release 2.2 (release 2.1)
=====================================  ==========================================
power on the workload                  92.0 mW (91.9 mW), goal at most 100 mW
setup, slow, func / capture / shift    +1.167 / +1.167 / +4.217 ns
hold, fast, func / capture / shift     +0.140 / +0.141 / +0.141 ns
clk_core insertion, derated, skew      3.412, 3.582, 0.545 ns (3.508, 3.683, 0.539)
clk_eth insertion, derated, skew       2.852, 2.995, 0.239 ns (2.844, 2.986, 0.266)
worst clock pin slew, typical          138.0 ps (140.2 ps)
cells synthesized, placed              22,028, 28,574 (22,028, 28,134)
global-route overflow, first route     558 tracks (245), 395 and 365 later
registers beyond 100 um of a spare     0 of 7,846
core reset arrival, slow               3.443 ns (3.565 ns)
IR drop, VDD                           0.092% (0.176%)
DRC, LVS, antennas, router             0, clean, 0, 0
coverage, mutants                      100% / 100%, 27 of 30 and 20 of 20
=====================================  ==========================================

``make views THREADS=8`` then built the hand-off views from the same checkout
in 4.8 minutes, and read each one back (``views: read-back of build/views
passed``). The LEF has sha256 8ddf131fdbcc...; ``make pin-map`` on it gives
the committed pin map with every pin row unchanged, only the LEF's sha256
line new:

==========================================  =====================================
View                                        Files
==========================================  =====================================
GDS                                         ``chinaberry_fhi.gds`` (69 MB)
LEF, pins as built, met5 open               ``chinaberry_fhi.lef``
Liberty, func, shift and capture            ``chinaberry_fhi_MODE_CORNER.lib``, nine
netlist without and with supply pins        ``chinaberry_fhi.v``, ``chinaberry_fhi_supply.v``
SPEF, slow, typical and fast corner         ``chinaberry_fhi_CORNER.spef``, three
SDC per mode, port budgets resolved         ``func.sdc``, ``shift.sdc``, ``capture.sdc``
==========================================  =====================================

Not met in this release, as the run record lists: global routing ends over the
adjusted capacity in every route of the routing stage on all three layouts,
listed in ``signoff/pending`` under the project's own key ``route-overflow``.
Release 2.1 stays buildable from d1f862a, release 2.0 from fb57d9d, release
1.3 from b15d207 and release 1.2 from b1f7548.

Release 2.1
===========

Release 2.1 of ``chinaberry_fhi`` is a new layout of release 2.0's RTL with
release 2.0's pins, pin shapes, pin order and outline (run record Release 2.1:
a pin-compatible layout, design review rows L1 to L8 and V1 to V20). Commit
d1f862a was cloned into an empty folder beside the project and built with the
machine's tools only, at eight threads, the thread count of the recorded run,
with an empty home folder as CI gives. The commits after d1f862a change
documents, run records, the analysis script behind ``make neck-cut`` and
``signoff/pending``, none of which changes the layout.

``make signoff`` built release 2.0's layout from fb57d9d as the frozen
check's start (its sha256 c62c9cb2eb1a... checked), built release 2.1 from
synthesis to GDS, ran the sign-off command and the project's own checks in
33.2 minutes, and exited with 0. Its final DEF is byte for byte that of the
recorded run on commit adcaa65 (sha256 104529c4f920...)::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  frozen       4 of 4 items passed, 146 s
    PASS  faults       4 of 4 items passed, 164 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS chinaberry_fhi: 32 passed; not applicable: rebuilt, levels

The own checks printed::

    scan-shift: passed
    four-state: passed
    four-state: passed
    clock report: passed
    clock domains: passed
    occ gate: passed at the slow corner
    occ gate: passed at the fast corner
    occ rtl: passed
    occ module: +test=core passed
    occ module: +test=eth passed
    capture macros: the rule-following loads passed at the slow corner
    capture macros: the bad load failed at the slow corner on the write of bank 0 slice 0 left open, as it should
    capture macros: the rule-following loads passed at the fast corner
    capture macros: the bad load failed at the fast corner on the write of bank 0 slice 0 left open, as it should
    reset report: passed
    the reset report rejected the core arrival over 1 ns, as it should
    supply pins: the shapes of build/flow/final/chinaberry_fhi.def are release 2.0's
    supply pins: a layout with one met5 strap and its edge pins removed differs, as it should
    floorplan check passed
    the spare cells of build/flow/final/chinaberry_fhi.def pass, and doc/spare_cells.rst is their table
    prove-lead-mutant: the mutant's flag differs in a reachable cycle and its ports never do
    catch-read-sync-mutant: the overflow run failed on the mutant, as it should
    catch-reg-clock-mutant: the register clock mux's bench failed on the mutant, as it should
    catch-closing-mutant: a_read_closed of u_bank1_slice2 failed 252 times on the mutant, as it should

``signoff run --release`` then took 17.4 minutes on the same build and passed
with the release bars, nothing open::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS chinaberry_fhi: 32 passed; not applicable: rebuilt, levels

CI (``.ci/run`` on a clean clone of d1f862a with an empty home folder) exited
with 0 in 9.9 minutes. The figures of the release against release 2.0
(sign-off, clock report, reset report and spare check):

=====================================  ==========================================
Figure                                 Release 2.1 (release 2.0)
=====================================  ==========================================
power on the workload                  91.9 mW (91.7 mW), goal at most 100 mW
setup, slow, func / capture / shift    +0.981 / +0.981 / +4.217 ns
hold, fast, func / capture / shift     +0.075 / +0.075 / +0.096 ns
clk_core insertion, derated, skew      3.508, 3.683, 0.539 ns (3.449, 3.621, 0.561)
clk_eth insertion, derated, skew       2.844, 2.986, 0.266 ns (3.031, 3.182, 0.465)
worst clock pin slew, typical          140.2 ps (128.4 ps)
cells synthesized, placed              22,028, 28,134 (22,028, 27,865)
global-route overflow, first route     245 tracks (510), 334 and 268 later
registers beyond 100 um of a spare     0 of 7,846 (59 of 7,846)
core reset arrival, slow               3.565 ns (10.347 ns)
IR drop, VDD                           0.176% (0.062%)
DRC, LVS, antennas, router             0, clean, 0, 0
coverage, mutants                      100% / 100%, 27 of 30 and 20 of 20
=====================================  ==========================================

``make views`` then built the hand-off views from the same checkout in 4.6
minutes, and read each one back (``views: read-back of build/views passed``).
The LEF (sha256 2cb10de5e3cf...) is byte for byte the one from which the pin
map was generated, and the pin map's rows are release 2.0's line for line:

==========================================  =====================================
View                                        Files
==========================================  =====================================
GDS                                         ``chinaberry_fhi.gds`` (69 MB)
LEF, pins as built, met5 open               ``chinaberry_fhi.lef``
Liberty, func, shift and capture            ``chinaberry_fhi_MODE_CORNER.lib``, nine
netlist without and with supply pins        ``chinaberry_fhi.v``, ``chinaberry_fhi_supply.v``
SPEF, slow, typical and fast corner         ``chinaberry_fhi_CORNER.spef``, three
SDC per mode, port budgets resolved         ``func.sdc``, ``shift.sdc``, ``capture.sdc``
==========================================  =====================================

Not met in this release, as the run record lists: global routing ends over the
adjusted capacity in every route of the routing stage, and the two perturbed
layouts fail row L8's test. Both rest on the nets that must cross the
descriptor's top edge (run record Release 2.1, section Nets across the
descriptor's top edge), and
commit d90a2a9 lists them in ``signoff/pending`` under the project's own keys
``route-overflow`` and ``perturbed``. With those rows listed, ``signoff run``
and ``signoff run --release`` on the kept layout's build (final DEF sha256
104529c4f920...) each gave::

    SIGNOFF PASS chinaberry_fhi: 32 passed; not applicable: rebuilt, levels

Release 2.0 stays buildable from fb57d9d, release 1.3 from b15d207 and
release 1.2 from b1f7548.

Release 2.0
===========

Release 2.0 of ``chinaberry_fhi`` is a new implementation of the block with
release 1.3's function in the RTL, the macro port clock gates, the banking by
line bit 9 and the tree sized below the taps (run record Release 2.0: power on
the workload, design review rows S1 to S4 and R1 to R7). Commit fb57d9d was
cloned into an empty folder beside the project and built with the machine's
tools only, at eight threads, the thread count of the recorded run, with an
empty home folder as CI gives. The commits after fb57d9d change documents and
run records only.

``make signoff`` built the layout from synthesis to GDS, ran the sign-off
command and the project's own checks in 23.5 minutes, and exited with 0. Its
final DEF is byte for byte that of the recorded run on commit 0be54a5 (sha256
c62c9cb2eb1a...)::

    PASS  power        6 of 6 items passed
    PASS  faults       4 of 4 items passed, 137 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS chinaberry_fhi: 31 passed; not applicable: frozen, rebuilt, levels

The own checks printed::

    scan-shift: passed
    four-state: passed
    four-state: passed
    clock report: passed
    clock domains: passed
    occ gate: passed at the slow corner
    occ gate: passed at the fast corner
    occ rtl: passed
    occ module: +test=core passed
    occ module: +test=eth passed
    occ park: parked low passes, and parked high passes one stray edge, as the protocol expects
    floorplan check passed
    the spare cells of build/flow/final/chinaberry_fhi.def pass, and doc/spare_cells.rst is their table
    prove-lead-mutant: the mutant's flag differs in a reachable cycle and its ports never do
    catch-read-sync-mutant: the overflow run failed on the mutant, as it should
    catch-reg-clock-mutant: the register clock mux's bench failed on the mutant, as it should
    catch-closing-mutant: a_read_closed of u_bank1_slice2 failed 252 times on the mutant, as it should

``signoff run --release`` then took 18.2 minutes on the same build and passed
with the release bars, nothing open::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS chinaberry_fhi: 31 passed; not applicable: frozen, rebuilt, levels

CI (``.ci/run`` on a clean clone of e87ea1a, whose sources are fb57d9d's, with an
empty home folder) exited with 0 in 9.7 minutes. The figures of the release
against release 1.3 (sign-off and clock report):

=====================================  ==========================================
Figure                                 Release 2.0 (release 1.3)
=====================================  ==========================================
power on the workload                  91.7 mW (118.8 mW), goal at most 100 mW
setup, slow, func / capture / shift    +1.263 / +1.263 / +4.127 ns
hold, fast, func / capture / shift     +0.106 / +0.112 / +0.112 ns
clk_core insertion, derated, skew      3.449, 3.621, 0.561 ns (3.505, 3.681, 0.542)
clk_eth insertion, derated, skew       3.031, 3.182, 0.465 ns (2.996, 3.146, 0.397)
worst clock pin slew, typical          128.4 ps (148.0 ps)
cells synthesized, placed              22,028, 27,865
global-route overflow                  521 tracks (35)
registers beyond 100 um of a spare     49 of 7,836 (43 of 7,814)
IR drop, VDD                           0.062% (0.056%)
DRC, LVS, antennas, router             0, clean, 0, 0
coverage, mutants                      100% / 100%, 27 of 30 and 20 of 20
=====================================  ==========================================

``make views`` then built the hand-off views from the same checkout in 4.7
minutes, and read each one back (``views: read-back of build/views passed``).
The LEF is byte for byte the one from which the pin map was generated:

==========================================  =====================================
View                                        Files
==========================================  =====================================
GDS                                         ``chinaberry_fhi.gds`` (70 MB)
LEF, pins as built, met5 open               ``chinaberry_fhi.lef``
Liberty, func, shift and capture            ``chinaberry_fhi_MODE_CORNER.lib``, nine
netlist without and with supply pins        ``chinaberry_fhi.v``, ``chinaberry_fhi_supply.v``
SPEF, slow, typical and fast corner         ``chinaberry_fhi_CORNER.spef``, three
SDC per mode, port budgets resolved         ``func.sdc``, ``shift.sdc``, ``capture.sdc``
==========================================  =====================================

Release 1.3 stays buildable from b15d207, and release 1.2 from b1f7548.

Release 1.3
===========

Release 1.3 of ``chinaberry_fhi`` is the refusal of bounds writes, made in
metal on release 1.2 (run record Release 1.3: the bounds-write change in metal,
design review rows B1 to B4). Commit b15d207 was cloned into an empty folder
beside the project and built with the machine's tools only, at eight threads,
the thread count of the recorded run, with an empty home folder as CI gives.
The commits after b15d207 change documents and run records only.

``make signoff`` rebuilt release 1.2 from synthesis to GDS, made the change on
its routed database, ran the sign-off command on both configurations and the
project's own checks on both layouts in 34.5 minutes, and exited with 0. Both
final DEFs are byte for byte those of the recorded run on commit d8df6db
(release 1.2's sha256 30984144c87c..., release 1.3's af031f0592a6...)::

    SIGNOFF PASS chinaberry_fhi: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  frozen       6 of 6 items passed, 142 s
    PASS  faults       3 of 3 items passed, 121 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS chinaberry_fhi_eco: 32 passed; not applicable: rebuilt, levels

The own checks on release 1.2's layout printed::

    scan-shift: passed
    four-state: passed
    clock report: passed
    clock domains: passed
    occ gate: passed at the slow corner
    occ gate: passed at the fast corner
    occ rtl: passed
    occ module: +test=core passed
    occ module: +test=eth passed
    occ park: parked low passes, and parked high passes one stray edge, as the protocol expects
    floorplan check passed
    the spare cells of build/flow/final/chinaberry_fhi.def and build/eco/final/chinaberry_fhi.def pass, and doc/spare_cells.rst is the table of the second
    prove-lead-mutant: the mutant's flag differs in a reachable cycle and its ports never do
    catch-read-sync-mutant: the overflow run failed on the mutant, as it should
    catch-reg-clock-mutant: the register clock mux's bench failed on the mutant, as it should

and on release 1.3's layout (``make eco-checks``)::

    scan-shift: passed
    four-state: passed
    clock report: passed
    clock domains: passed
    eco paths: passed, 27 nets in 3 modes, setup at slow, hold at fast, slew under 1.5 ns
    occ gate: passed at the slow corner
    occ gate: passed at the fast corner
    occ rtl: passed
    floorplan check passed

A first clean run of the same commit had been started without a home folder
in the environment. Its LVS extractor crashed at start-up (a segmentation
fault before it read the layout), so that run's release 1.2 sign-off ended in
SIGNOFF FAIL on lvs, and it was stopped. It is not counted.

``signoff run signoff/chinaberry_fhi.toml --release`` then ran the release bars
on the same build in 10.8 minutes::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS chinaberry_fhi: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/chinaberry_fhi_eco.toml --release`` ran the release bars
of release 1.3 in 14.5 minutes::

    PASS  frozen       6 of 6 items passed, 128 s
    PASS  faults       3 of 3 items passed, 132 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS chinaberry_fhi_eco: 32 passed; not applicable: rebuilt, levels

The figures of both layouts are those of run record Release 1.3 (its table of
release 1.2 against release 1.3), to the picosecond for the clock reports and
within the record of ``runs/signoff.csv`` for the sign-off. No row stands in
``signoff/pending``.

``make eco-views`` then built the hand-off views of release 1.3 from the same
checkout in 3.8 minutes at eight threads into ``build/eco/views``, and read
each one back (``views: read-back of build/eco/views passed``): GDS, LEF,
Liberty for func, shift and capture at the three corners, the netlist with and
without supply pins, SPEF at the three corners and the SDC of each mode. The
timer read each mode's SDC back on the built layout with the source slacks
(func: setup 1.046, 3.064 and 4.007 ns and hold 0.398, 0.161 and 0.075 ns at
ss, tt and ff, against 1.047, 3.064 and 4.007 and 0.399, 0.162 and 0.075 for
release 1.2; these sessions use the timer's own extraction, not the
sign-off's). The pin map written from release 1.3's LEF is the committed one,
line for line but its source path.

Release 1.2 stays buildable from b1f7548, whose files this release leaves as
they are: the clean build of b15d207 rebuilt release 1.2's final DEF byte for
byte from them.

Release 1.2
===========

Release 1.2 of ``chinaberry_fhi`` is commit b1f7548: spare cells, the enable
checks at the OCC clock selects and the scheduler's counts compared by name
(run records Spare cells and Release 1.2 changes, design review rows E1 to
E10). It was cloned into an empty folder beside the project and built with the
machine's tools only, at eight threads, the thread count of the recorded run.

``make signoff`` rebuilt the block from synthesis to GDS and ran the sign-off
command and the project's own checks in 14.7 minutes, and exited with 0. Its
final DEF is byte for byte that of the recorded run on commit 6bda18b::

    SIGNOFF PASS chinaberry_fhi: 30 passed; not applicable: frozen, rebuilt, levels, faults
    scan-shift: passed
    four-state: passed
    clock report: passed
    clock domains: passed
    occ gate: passed at the slow corner
    occ gate: passed at the fast corner
    occ rtl: passed
    occ module: +test=core passed
    occ module: +test=eth passed
    occ park: parked low passes, and parked high passes one stray edge, as the protocol expects
    floorplan check passed
    the spare cells of build/flow/final/chinaberry_fhi.def pass, and doc/spare_cells.rst is their table
    prove-lead-mutant: the mutant's flag differs in a reachable cycle and its ports never do
    catch-read-sync-mutant: the overflow run failed on the mutant, as it should
    catch-reg-clock-mutant: the register clock mux's bench failed on the mutant, as it should

``signoff run signoff/chinaberry_fhi.toml --release`` then ran the release bars
on the same build in 10 minutes::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS chinaberry_fhi: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure lies within the record of ``runs/signoff.csv``, and the clock
report gives:

=====================================  ==========================================
Figure                                 Release 1.2
=====================================  ==========================================
clk_core insertion, func and capture   3.504 ns, 3.679 ns with the late derate
clk_eth insertion, func and capture    2.996 ns, 3.145 ns with the late derate
skew, clk_core / clk_eth               0.542 / 0.398 ns
setup, func and capture                +0.897 / +2.937 / +3.913 ns (slow, typical, fast)
setup, shift                           +4.158 / +5.009 / +5.296 ns
hold, func and capture                 +0.362 / +0.144 / +0.060 ns (slow, typical, fast)
hold, shift                            +0.493 / +0.210 / +0.108 ns
TNS, every mode and corner             0
fast enable checks, core select        setup +4.550 / +5.153 / +5.367 ns, hold +0.716 / +0.329 / +0.193 ns
fast enable checks, Ethernet select    setup +4.907 / +5.468 / +5.670 ns, hold +0.694 / +0.313 / +0.181 ns
scan select checks, flow's SDC         setup +1.951 / +5.002 / +6.321 ns, hold +5.885 / +3.219 / +2.094 ns
die, aspect                            1,872 x 1,848 um (3.459 mm2), 1.01
utilization (project's rule)           44.4%
spare cells                            42 clusters of 14, 588 cells, 140 um grid
IR drop, VDD / VSS                     0.056% / 0.036%
power on the workload                  119 mW
global-route overflow                  35 tracks
DRC, LVS, antennas, router             0, clean, 0, 0
coverage, mutants                      100% / 99.7%, 28 of 30 and 20 of 20
=====================================  ==========================================

The enable checks are given for the slow, typical and fast corner; func and
capture give the same figures for the fast enables. No row stands in
``signoff/pending``. Two mutants count as survivors in the sign-off, as in
release 1.1, and ``make signoff`` runs the proof of the first and the bench
that catches the second.

``make views`` then built the hand-off views from the same checkout in 3.3
minutes at eight threads, and read each one back (``views: read-back of
build/views passed``): GDS, LEF, Liberty for func, shift and capture at the
three corners, the netlist with and without supply pins, SPEF at the three
corners and the SDC of each mode. The timer read each mode's SDC back on the
built layout with the source slacks (func: setup 1.047, 3.064 and 4.007 ns and
hold 0.399, 0.162 and 0.075 ns at ss, tt and ff; these sessions use the
timer's own extraction, not the sign-off's).

Release 1.1 stays buildable from its commit: a clone of b047100 built with
``make final`` on the same day gave a final DEF byte for byte that of the
release 1.1 build.

Release 1.1
===========

Release 1.1 of ``chinaberry_fhi`` is commit b047100, the clock rebuild of run
record Clock trees: OCC, inverter trunks and the flow's own tree. It was
cloned into an empty folder and built with the machine's tools only, at eight
threads, the thread count of the recorded run.

``make signoff`` rebuilt the block from synthesis to GDS and ran the sign-off
command and the project's own checks in 20 minutes, and exited with 0::

    SIGNOFF PASS chinaberry_fhi: 30 passed; not applicable: frozen, rebuilt, levels, faults
    scan-shift: passed
    four-state: passed
    clock report: passed
    clock domains: passed
    occ gate: passed at the slow corner
    occ gate: passed at the fast corner
    occ rtl: passed
    occ module: +test=core passed
    occ module: +test=eth passed
    floorplan check passed
    prove-lead-mutant: the mutant's flag differs in a reachable cycle and its ports never do
    catch-read-sync-mutant: the overflow run failed on the mutant, as it should
    catch-reg-clock-mutant: the register clock mux's bench failed on the mutant, as it should

``signoff run signoff/chinaberry_fhi.toml --release`` then ran the release bars
on the same build in 11.5 minutes::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS chinaberry_fhi: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure lies within the record of ``runs/signoff.csv`` (made on commit
afb8935, whose layout inputs are the same), and the clock report gives the
figures of the run record to the picosecond:

=====================================  ==========================================
Figure                                 Release 1.1
=====================================  ==========================================
clk_core insertion, func and capture   3.488 ns, 3.663 ns with the late derate
clk_eth insertion, func and capture    3.039 ns, 3.191 ns with the late derate
skew, clk_core / clk_eth               0.587 / 0.471 ns
setup, func and capture, slow corner   +0.727 ns (typical +3.28, fast +4.17)
setup, shift, slow corner              +4.03 ns
hold, func / capture / shift, fast     +0.097 / +0.097 / +0.104 ns
TNS, every mode and corner             0
die, aspect                            1,872 x 1,848 um (3.459 mm2), 1.01
utilization (project's rule)           43.8%
IR drop, VDD / VSS                     0.070% / 0.038%
power on the workload                  118 mW
DRC, LVS, antennas, router             0, clean, 0, 0
coverage, mutants                      100% / 99.7%, 28 of 30 and 20 of 20
=====================================  ==========================================

No row stands in ``signoff/pending``. Two mutants count as survivors in the
sign-off, the scheduler's lead-flag constant and clk_scan stuck at the register
clock mux; ``make signoff`` runs the proof of the first and the bench that
catches the second.

``make views`` then built the hand-off views from the same checkout in 5.5
minutes at four threads, and read each one back (``views: read-back of
build/views passed``): GDS, LEF, Liberty for func, shift and capture at the
three corners, the netlist with and without supply pins, SPEF at the three
corners and the SDC of each mode. The timer read each mode's SDC back on the
built layout with the source slacks (shift: setup 4.009, 5.254 and 4.936 ns and
hold 0.508, 0.106 and 0.220 ns at ss, ff and tt).

Release 1.0
===========

Release 1.0 of ``chinaberry_fhi`` is commit 8269dd0. It was cloned into an empty
folder and built with the machine's tools only, with an empty home folder and
eight threads, the thread count of the recorded run.

``make signoff`` rebuilt the block from synthesis to GDS and ran the sign-off
command and the project's own checks in 14 minutes::

    SIGNOFF PASS chinaberry_fhi: 30 passed; not applicable: frozen, rebuilt, levels, faults
    scan-shift: passed
    four-state: passed
    clock report: failed, 4 faults
    occ gate: passed at the slow corner
    occ gate: passed at the fast corner
    occ module: +test=core passed
    occ module: +test=eth passed
    floorplan check passed
    prove-lead-mutant: the mutant's flag differs in a reachable cycle and its ports never do
    catch-read-sync-mutant: the overflow run failed on the mutant, as it should

``signoff run signoff/chinaberry_fhi.toml --release`` then ran the release bars
on the same build in 10 minutes::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS chinaberry_fhi: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure of the run lies within the record of ``runs/signoff.csv`` (made
on commit be65b22, whose layout inputs are the same), and the layout is the one
of run record Clock trees on the spine:

=====================================  ==========================================
Figure                                 Release 1.0
=====================================  ==========================================
setup, func and capture, slow corner   +0.791 ns (typical +3.09, fast +4.03)
setup, shift, slow corner              +8.15 ns
hold, func / capture / shift, fast     +0.109 / +0.133 / +0.116 ns
TNS, every mode and corner             0
die, aspect                            1,872 x 1,848 um (3.459 mm2), 1.01
utilization (project's rule)           43.7%
IR drop, VDD / VSS                     0.046% / 0.035%
power on the workload                  113 mW
DRC, LVS, antennas, router             0, clean, 0, 0
coverage, mutants                      100% / 99.7%, 29 of 30 and 20 of 20
=====================================  ==========================================

The clock report fails, as the release is not signed off: clk_core reaches
4.87 ns in func and 5.54 ns in capture (5.11 and 5.81 ns with the late
derate), clk_eth 4.15 and 4.82 ns (4.36 and 5.06 ns), against 3.8 ns; the skew
is 0.44 ns on clk_core and 0.18 ns on clk_eth, within its limits. This is the
one open row of ``signoff/pending``. The mutant of the scheduler's lead-flag
constant counts as a survivor in the sign-off, and its proof runs in ``make
signoff``.

``make views`` then built the hand-off views from the same checkout in 3.5
minutes, and read each one back (``views: read-back of build/views passed``):

==========================================  =====================================
View                                        Files
==========================================  =====================================
GDS                                         ``chinaberry_fhi.gds`` (69 MB)
LEF, pins as built, met5 open               ``chinaberry_fhi.lef``
Liberty, func, shift and capture            ``chinaberry_fhi_MODE_CORNER.lib``, nine
netlist without and with supply pins        ``chinaberry_fhi.v``, ``chinaberry_fhi_supply.v``
SPEF, slow, typical and fast corner         ``chinaberry_fhi_CORNER.spef``, three
SDC per mode, port budgets resolved         ``func.sdc``, ``shift.sdc``, ``capture.sdc``
==========================================  =====================================

The LEF and GDS were read together by KLayout, and the Liberty, netlists, SPEF
and SDC by the timer.
