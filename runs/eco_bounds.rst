Release 1.3: the bounds-write change in metal
=============================================

Release 1.3 refuses a write to BOUNDS_q while queue q holds a frame and flags
the refusal in STATUS bits 7:4 (Chinaberry-FHI interface, Bounds writes). It is
made on the routed and filled database of release 1.2 by the ECO stage
``15_eco``, from 27 spare cells, with the RTL and testbench changes as patches
on copies of release 1.2's sources. Every run is at eight threads.

.. image:: eco_layout.png
   :width: 480

The picture (``make eco-picture``) shows the change around the register file:
used spare cells in red, the free ones in orange, the register file's cells in
purple, the new nets in blue and the nets moved onto release 1.2's pins in
green. From the left: spare_5 (write terms of queues 2 and 3, flag 3),
spare_9 at the top (queue 0), spare_6 (queue 1's write term, flag 2, read-back
of bits 4 and 5) and spare_7 (flag 1, read-back of bits 6 and 7).

Release 1.2 rebuilt
-------------------

The ECO stage reads the database that make builds from release 1.2's sources.
Its final DEF is byte for byte the release's, the sha256 that the spare table
records for release 1.2::

    30984144c87c3f6d19ebe9aa03cc84dcfdf84b90fa9d9924ff6c444ebea1dd7d  build/flow/final/chinaberry_fhi.def

First gate mapping
------------------

The first gate file put queues 2 and 3's write terms and flag 3 in spare_5,
west of the register file, and flag 2 with the read-back of queues 2 and 3 in
spare_7, beside the read data registers. The nets were found by their
structure, the stage reconnected 27 cells and routed the 61 touched nets again
with no router violation, and equivalence, the RTL comparison and the frozen
check passed at once (0 cells added, removed, resized or moved). The full
sign-off failed on one net::

    FAIL  electrical   22 of 28 items passed, 424 s
          fail slew/func/ss_100C_1v60: 3 pins over; worst spare_5.nor2_1/Y 1.899 ns (at most 1.479), spare_7.mux2_1/S 1.899 ns (at most 1.5)
          fail capacitance/func/ss_100C_1v60: 1 pins over; worst spare_5.nor2_1/Y 66.1 fF (at most 50.36)

``eco_load_2`` ran from spare_5.nor2_1 to the flag's mux in spare_7, two
cluster pitches away (292.6 um of wire, 60.4 fF in the slow extraction). Its
nand2_1 partner ``eco_refuse_n_2`` ran 321.8 um. The load path of queue 2's
limit register fell from +4.73 ns in release 1.2 to +0.855 ns, the block's
worst setup path, on slews outside the Liberty tables.

Fix
---

Flags 1 and 2 moved one cluster east of their write terms: flag 2's mux and
flop to spare_6 and flag 1's to spare_7, so that every spare gate drives at
most one pitch of wire. The gate nets are now at most 233 um long (the nand2_1
of ``eco_refuse_n_1``, whose limit is 93 fF), the nor2_1 nets 174 um. The
flags' own nets, driven by the flops, are up to 305 um.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - First mapping
     - Kept mapping
   * - Sign-off electrical
     - 6 items fail
     - pass
   * - Worst slew of a change's net
     - 1.899 ns (``eco_load_2``)
     - 1.397 ns (``eco_load_2``, limit 1.479)
   * - Worst setup of a change's path
     - +0.855 ns
     - +1.793 ns (``eco_load_2``, ``eco_refuse_n_2``)
   * - Block setup WNS
     - +0.855 ns
     - +0.897 ns (release 1.2's path)

Paths of the change
-------------------

``make eco-checks`` reads the change's nets (``eco_*``) in every mode, setup at
the slow corner and hold at the fast one, with the clock report's parasitics of
the same layout (``build/eco/checks/eco_paths.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - func and capture
     - shift
   * - Worst setup slack, slow corner
     - +1.793 ns (queue 2's bounds load)
     - +28.753 ns
   * - Worst hold slack, fast corner
     - +0.335 ns (flag 1 into the next flop of its chain)
     - +0.335 ns
   * - Worst slew, slow corner
     - 1.397 ns (``eco_load_2``; 1.327 ns ``eco_status``)
     - same wires

The STATUS select (``eco_status``) comes from a nor2_1 with its second input
tied low and drives four gates over 155 um, the only other net above 1.2 ns.
Global routing of the touched nets found two antenna faults, which it cleared
with jumpers in metal; ``check_antennas`` and the sign-off find none.

Release 1.2 against release 1.3
-------------------------------

Figures of the sign-off runs of ``make signoff THREADS=8 SIGNOFF_OPTIONS=--record``
and the clock reports of both layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup WNS func and capture, slow / typical / fast (ns)
     - +0.897 / +2.937 / +3.913
     - +0.897 / +2.937 / +3.913
   * - Hold WNS func and capture, slow / typical / fast (ns)
     - +0.362 / +0.144 / +0.060
     - +0.362 / +0.144 / +0.060
   * - Setup WNS shift, slow / typical / fast (ns)
     - +4.158 / +5.009 / +5.296
     - +4.158 / +5.009 / +5.296
   * - Hold WNS shift, slow / typical / fast (ns)
     - +0.493 / +0.210 / +0.108
     - +0.493 / +0.210 / +0.108
   * - clk_core insertion, raw / derated, and skew (ns)
     - 3.504 / 3.679, 0.542
     - 3.505 / 3.681, 0.542
   * - clk_eth insertion, raw / derated, and skew (ns)
     - 2.996 / 3.145, 0.398
     - 2.996 / 3.146, 0.397
   * - Clock pin slew, typical (ps)
     - 146.7
     - 148.0
   * - Static IR drop, VDD
     - 0.056% (1.02 mV)
     - 0.056% (1.02 mV)
   * - DRC, LVS, antennas, router violations
     - 0, clean, 0, 0
     - 0, clean, 0, 0
   * - Wire length (um)
     - 2,012,804
     - 2,015,848
   * - Power on the workload (mW)
     - 118.8
     - 118.8
   * - Cells added, removed, resized, moved; nets rerouted
     - (start of the comparison)
     - 0, 0, 0, 0; 116
   * - Scan chains
     - 976 to 978 flops, 84 spares outside
     - 976 to 981 flops, 80 spares outside

The frozen check counts 116 nets rerouted: 89 nets of release 1.2 whose wires
differ in the DEF (the touched ones and neighbours that the router moved to
clear the 84 violations of its first pass) and the 27 new nets. No clock net's
wires changed. The clock pin slew of ``u_reg_file.base[1][6]``, the worst pin
in both releases, rose from 146.7 to 148.0 ps at the typical corner, against
150 ps, because new wires now run beside its leaf; insertion moved by 1 ps.

Not checked
-----------

The bench cannot place a bounds write in the admission or release cycle from
the ports alone. It sweeps a frame's start against a write and against a STATUS
read of the same port timing, and requires the refusals and the STATUS bit to
form runs one cycle apart, which the interface states; a refusal one cycle late
fails it. Every timing figure through the SRAM macros rests on their typical
view and is an estimate, as in release 1.2.
