Release 2.3: the SRAM timing budget
===================================

Release 2.3 is a new layout of release 2.0's RTL with release 2.1's pins,
pin shapes, pin order and outline, so a top level wired to release 2.0, 2.1
or 2.2 takes it unchanged. Its constraints derate the SRAM macros' check arcs
as well as their delays, and its hand-off gives each macro's timing budget
on the released layout, against which corner views of the macros can be
judged once they exist. Every layout stage now reads the build's parameters.
Synthesis reads the new constraints, so the netlist changed (sha256
cb33264a890b... against release 2.2's cd69e6a66ea8...), and with it the
layout, which therefore went through the robustness run again. Five faults
that the new layout showed were mended in the flow on the way (review rows
M9 to M15). Every run of this record is at eight threads.

.. image:: layout.png
   :width: 480

Derated macro checks
--------------------

The constraints now give the macros ``set_timing_derate -cell_delay
-cell_check`` at 1.10 late and 0.90 early, and ``set_min_pulse_width`` at
1.10 times the views' width on each macro clock pin. The timer's reports on
release 2.2's layout show how it applies them (bank 0 slice 3, func, slow
and fast corner)::

    before:  -0.10   14.86   library setup time        -0.06    3.11   library hold time
    after:   -0.1133 14.8540 library setup time        -0.0504  3.1119 library hold time

The setup check is multiplied by the late factor and the hold check by the
early factor. Every hold value of both views is -0.056 ns, so 0.90 raises each
hold requirement by 5.6 ps. The sign-off's sdc check reads that factor as
help in all three modes::

    FAIL  sdc          32 of 35 items passed
        fail derate/func: sky130_sram_2kbyte_1rw1r_32x512_8 -early -cell_check,
          sky130_sram_1kbyte_1rw1r_32x256_8 -early -cell_check: the derate helps, by 10%

It takes any check factor under 1 as easing the check, which holds for a
positive check value and not for these views. A factor of 1.10, which it
would take, lowers each hold requirement, so the constraints keep 0.90, the
three items stand in ``signoff/pending`` as a tool row, and ``make
check-sram-hold`` stands in for them (every hold value of both views
negative; its bad cases reject a positive and an unreadable value). The
sign-off's verdict is therefore SIGNOFF OPEN. The timer applies no derate to
a pulse-width arc, and the sign-off's own pulse-width check reads the views'
arcs, so the derated width is judged by ``make sram-budget``.

Layout of the new netlist
-------------------------

The derated checks changed the synthesized netlist, and the first layout of
it failed in five places that release 2.2's layouts had passed. Each was
mended in the flow and the layout built again; the robustness run then judged
the last flow on all three densities.

.. list-table::
   :header-rows: 1

   * - Run of the new netlist
     - Seen
     - Fix
   * - first layout (0f7e306e9f13), clock report
     - lower tree of the latest clk_core sink 0.086 ns against 0.03 ns:
       bank 1 slice 0's read gate fed from a spine branch routed 1,999 um
       round the east gap against 1,222 um planned
     - the read gates of bank 1 slice 0 and the descriptor join the band leg,
       and a port gate counts at its SRAM clock pin (rows M9, M10); the
       clock report then passed at 3.567 ns
   * - second layout (b73875dd9d50), kept sign-off
     - taps: the descriptor's read gate 19.32 um from a tap, because the
       band's SRAM branch inverter took the small opening beside it
     - the band's SRAM branch inverters stand halfway to the band tap (M11)
   * - second layout, density 0.62
     - slew 1.58 ns at bank 1 slice 1 din0[21] and 1.574 ns at bank 1 slice 0
       din0[23], nets of 2,049 and 2,073 um
     - the ECO stage moves antenna gates on nets over the limits beside their
       net and routes such nets again held to their length (M13); moving
       every far gate instead overflowed the incremental route by 3 to 8
       tracks
   * - third layout, kept sign-off
     - DRC m4.7: a 0.09 um2 hole in met4 at (1,871.0, 1,390.6) um on the ECO
       route of tx_tdata[73]; the ECO stage also stopped once on a full edge
       (capacity 2, usage 2) counted as overflow
     - run-time technology LEF with the kit's minimum hole areas on met3 to
       met5 (M14); overflow counts usage over capacity (M15)
   * - fourth layout (5714d2b23c77), spare check
     - five egress registers up to 117 um from every spare cluster, after
       legalization spread a cluster in bank 1's south band by 35 um
     - the spare stage measures the reach on the legalized clusters, adds
       small clusters and stops on a miss (M16); one cluster was added on
       the kept layout (687 spare cells)

The held nets on the released layout are net4629 (619 um) in the ECO's
first round; on the layout at 0.62 four tx port nets were held in its second
and third rounds and the stage ended with no slew violator at its 1.2 ns
margin.

SRAM timing budget
------------------

``make sram-budget`` reads the released layout's final DEF (and stops on any
other sha256), the build's parameters (placement density 0.60, eight
threads), the sign-off run's report, extracted parasitics and written
constraints, and times func and capture at the slow and fast corners in
OpenROAD, the sign-off's own timer. Each session's worst slack must equal the
sign-off's within 1 ps and its written constraints the sign-off's byte for
byte. The place-and-route tool's timer, with which the target was first
written, differed from the sign-off by up to 22 ps on an edge and 4 ps at a
macro pin, and a review found that a SPEF missing one net on a read path gave
a bound 0.91 ns too loose with no stop; both are mended (rows U1 and U2). The
budget's tightest rows are in the integration notes (section SRAM views) and
its full table in ``runs/sram_budget.txt``; ``make sram-budget-bad`` shows it
stopping on release 2.0's DEF, on a sign-off report of another layout, on
other build parameters, on a missing parasitics file, on a SPEF without one
net of the register file, on constraints without the check derate, on a
sign-off figure 2 ps off, and on defective figures.

The tightest row of each port group and arc, from the recorded run (the
whole table, every macro and mode, is ``runs/sram_budget.txt``)::

    buffer read    clk1 to dout1 latest   u_bank0_slice0 dout1[3] rise   slack 1.491  timed 0.4512  view 0.4102  r' <= 1.765 (k 1.10)  1.942 (k 1)
    buffer read    setup addr1            u_bank0_slice2 addr1[2] rise   slack 2.471  timed 0.1133  view 0.1030  c' <= 2.349           2.584
    buffer write   setup addr0            u_bank0_slice2 addr0[7] rise   slack 2.280  timed 0.1133  view 0.1030  c' <= 2.175           2.393
    buffer write   hold addr0             u_bank1_slice1 addr0[5] fall   slack 0.537  timed -0.0504 view -0.0560 h' <= 0.442           0.486
    descriptor     clk1 to dout1 latest   dout1[24] rise                 slack 1.803  timed 0.4175  view 0.3795  r' <= 2.018           2.220
    descriptor     setup addr1            addr1[0] rise                  slack 1.887  timed 0.1133  view 0.1030  c' <= 1.818           2.000
    descriptor     hold din0              din0[6] fall                   slack 0.356  timed -0.0504 view -0.0560 h' <= 0.278           0.305
    every port     low phase              u_bank0_slice0 clk1            phase 5.660 against 1.0758            w' <= 5.145           5.660

Each session agreed with the sign-off: worst setup 0.992445 ns in func and
capture at the slow corner and worst hold 0.140513 ns at the fast corner,
and written constraints equal to the sign-off's. A latest-read bound by hand
(bank 0 slice 0 dout1[3]): D = 1.10 x 0.4102 = 0.4512 ns, S = 1.491 ns, so
(0.4512 + 1.491) / 1.10 = 1.765 ns. A hold bound (descriptor din0[6]):
(-0.0504 + 0.356) / 1.10 = 0.278 ns. The earliest read data binds no view
(r' >= -6.786 ns), because read data leaves half a period after the edge that
its hold check is taken against. The pulse widths leave 4.58 ns or more over
the derated minimum, and the minimum period 10.25 ns.


What the kit's corner views support
-----------------------------------

``make sram-corner-views`` reads the kit's seven views of the older macro
sram_1rw1r_32_256_8_sky130 against its TT_1p8V_25C view
(``doc/sram_corner_views.rst``). Every one is the typical view times one
factor, with setup and hold unchanged and the typical header:

=============  ==================  ===========  ==========================
View           Read data against   One factor   Basis for a corner factor
               TT
=============  ==================  ===========  ==========================
SS_1p8V_25C    1.100               yes          no
FF_1p8V_25C    0.900               yes          no
TT_1p8V_0C     0.765               yes          no
TT_1p8V_100C   13.183              yes          no, and beyond the cells'
                                                own 25 C to 100 C bound
TT_1p7V_25C    1.059               yes          no
TT_1p9V_25C    0.948               yes          no
=============  ==================  ===========  ==========================

The derate stays 1.10 and 0.90; no view of the kit covers a corner of the
macros.

Build parameters
----------------

Every layout stage's stamp now holds the hash of the build's parameters
(placement density, thread count, top parameters). To show it, the floorplan
stages were built in a folder of their own at four threads, made again at four
threads, and made at two::

    make BUILD=build/stamp_demo THREADS=4 floorplan   synthesis and five layout stages run
    make BUILD=build/stamp_demo THREADS=4 floorplan   nothing runs
    make BUILD=build/stamp_demo THREADS=2 floorplan   synthesis and five layout stages run

Synthesis gave the same netlist at two, four and eight threads (sha256
cb33264a890b...), so before the change the layout stages would have been
judged up to date at two threads.

Robustness run
--------------

``make robustness THREADS=8`` built the three layouts side by side and judged
each by the sign-off's logic, timing, layout and decks groups and by the
clock report at 3.7 ns (the kept layout in a build folder of its own, whose
final DEF equals the one that ``make signoff`` built in ``build/flow``)::

    layout           sign-off  clock  DEF sha256    routing stage (adjusted capacity)      ECO (raw capacity)
    kept             pass      pass   7e50c295f807  first 720, repair 434, electrical 396  round1 0
    perturbed_0.58   pass      pass   0f4d6bbd88e3  first 312, repair 387, electrical 331  round1 0
    perturbed_0.62   FAIL      pass   380d9a5188b5  first 908, repair 647, electrical 447  round1 0, round2 0, round3 0
    robustness: FAILED

"pass" counts the sdc items under the tool row as printed and not judged
(22 checks passed, 1 open under a tool row). The layout at 0.62 fails the
clocks check::

    fail slew/func/tt_025C_1v80: 157.97 ps (at most 150), u_scheduler.u_deadline.time_pin[7]$_DFF_P_/CLK; 3 of 7956 pins over

The three pins hang on the leaf clk_core_leaf_0_3, a clkdlybuf4s18_1 that the
tree stage put in for an early leaf, whose choice holds the slew to 0.18 ns
at the slow corner's placement estimate. A delay cell's own edge is slower
than a buffer's at the typical corner than that estimate allows for. The
miss stands in ``signoff/pending`` under ``robustness-clock-slew``; the fix
(the delay cell's slew judged at the typical corner, or a limit under 0.18 ns
for delay cells) was not made in this release. The 0.58 layout's DEF is the
one of the run before the spare change, which added no cluster there.

.. list-table::
   :header-rows: 1

   * - Layout
     - clk_core raw, derated, skew (ns)
     - clk_eth raw, derated, skew (ns)
     - Band leg sinks after the others' mean, placement estimate (ns)
   * - kept
     - 2.808 to 3.371, 3.539, 0.563
     - 2.564 to 2.824, 2.965, 0.260
     - 0.256
   * - 0.58
     - 2.850 to 3.437, 3.609, 0.587
     - 2.635 to 2.833, 2.975, 0.198
     - 0.252
   * - 0.62
     - 2.856 to 3.394, 3.564, 0.538
     - 2.649 to 2.889, 3.033, 0.240
     - 0.271

Sign-off of the kept layout
---------------------------

``make signoff THREADS=8 SIGNOFF_OPTIONS=--record`` on commit 2e2a85e took
31.6 minutes, the sign-off command and every own check included, beside the
robustness run's last two sign-off runs::

    PASS  frozen       4 of 4 items passed, 128 s
    PASS  slack        66 of 66 items passed, 424 s
    PASS  clocks       24 of 24 items passed, 670 s
    OPEN  sdc          32 of 35 items passed, 671 s
    PASS  drc          3 of 3 items passed, 719 s
    PASS  faults       4 of 4 items passed, 234 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN chinaberry_fhi (not signed off): 30 passed; open: sdc; not applicable: rebuilt, levels, record

Among the own checks, the clock report passed at the requirements' 3.8 ns,
the reset report gave the core reset's latest arrival at 3.452 ns (recovery
8.118 ns slow, removal 0.457 ns fast), the capture through the macros passed
its rule loads and failed its bad load at both corners, the OCC simulations
passed at both corners and on the RTL, scan shift passed on eight chains of
979 and 980 flops, the spare check found 0 of 7,846 registers beyond 100 um
and the committed table to be the layout's, ``make check-sram-hold`` found
every hold value of both views at -0.056 ns, and the SRAM budget and its bad
cases passed.

Release 2.2 against release 2.3
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.3
   * - sign-off verdict
     - SIGNOFF PASS, 32 checks
     - SIGNOFF OPEN, 30 passed, sdc open under the tool row
   * - SRAM checks as timed: setup, hold, pulse width (buffer)
     - 0.103, -0.056, 0.978 ns (raw)
     - 0.1133, -0.0504, 1.0758 ns
   * - setup, slow, func / capture / shift (ns)
     - +1.167 / +1.167 / +4.217
     - +0.992 / +0.992 / +4.204
   * - hold, fast, func / capture / shift (ns)
     - +0.140 / +0.141 / +0.141
     - +0.141 / +0.141 / +0.141
   * - clk_core insertion raw, with derate; skew (ns)
     - 3.412, 3.582; 0.545
     - 3.371, 3.539; 0.563
   * - clk_eth insertion raw, with derate; skew (ns)
     - 2.852, 2.995; 0.239
     - 2.824, 2.965; 0.260
   * - clk_core with derate at densities 0.58 and 0.62 (ns)
     - 3.646, 3.630
     - 3.609, 3.564
   * - setup slow func, hold fast, at densities 0.58 and 0.62 (ns)
     - +1.014, +0.861; +0.141, +0.146
     - +1.030, +0.676; +0.142, +0.141
   * - robustness run
     - three layouts pass
     - kept and 0.58 pass, 0.62 fails the clock pin slew (157.97 ps)
   * - power on the workload (mW)
     - 92.018
     - 91.806
   * - worst clock pin slew, typical (ps)
     - 138.0
     - 135.2
   * - port registers from the mean arrival, clk_core, slow (ns)
     - 0.399
     - 0.392
   * - core reset: latest arrival, recovery slow / removal fast (ns)
     - 3.443, 8.267 / 0.445
     - 3.452, 8.118 / 0.457
   * - global-route overflow, first / repair / electrical (tracks)
     - 558 / 395 / 365
     - 720 / 434 / 396
   * - nets across the descriptor's top edge, against 308 tracks
     - 403
     - 401
   * - ECO stage: hold buffers, cells resized, nets routed again
     - 496, 29, 863
     - 356, 16, 706
   * - spare cells, share of the routed cells
     - 678, 2.37%
     - 687, 2.41%
   * - cells after synthesis, in the routed layout
     - 22,028, 28,574
     - 22,028, 28,507
   * - wire length (mm)
     - 2,101
     - 2,107
   * - IR drop, VDD (%)
     - 0.092
     - 0.088
   * - coverage, mutants
     - 100% / 100%, 27 of 30, 20 of 20
     - 100% / 100%, 27 of 30, 20 of 20

What failed or went unchecked
-----------------------------

- The sign-off's verdict is SIGNOFF OPEN on the sdc tool row, and ``signoff
  run --release`` fails on it (run record Release).
- ``make robustness`` fails at placement density 0.62 on the clock pin slew
  at the typical corner.
- Global routing ends over the adjusted capacity on all three layouts, the
  listed limit of the neck (``route-overflow``).
- The derated pulse width is judged by ``make sram-budget`` only. The
  budget's pulse-width and tie checks have no bad case. Every slack through a
  macro rests on the typical view.
- The review of the budget read the second layout of the new netlist
  (b73875dd9d50...), not the released one; the released figures come from the
  recorded run.
- The flow fixes of this release were each judged on the layouts of the run
  that showed the fault and then on the robustness run; no separate
  experiment measured their side effects.
