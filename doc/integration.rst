Chinaberry-FHI integration notes
================================

``chinaberry_fhi`` is a hard block of the radio-unit SoC, placed once on the
chip between the 10GBASE-R PCS and the low-PHY. It is hardened flat in sky130hd
as one level, with nine SRAM macros inside, and is delivered as a LEF abstract
(CLASS BLOCK) with its GDS, timing models, netlists, parasitics and
constraints. The chip supplies four clocks, three resets, the test controls and
one supply pair. This document gives what the chip team needs to place, supply,
time and test the block. What the ports carry is specified in the interface
specification (Chinaberry-FHI interface).

Two kinds of figures appear below. Those of the first sections follow from the
RTL, the constraints and the locked limits and stay with the design. Those that
depend on the routed layout are kept together in the last two sections,
Figures of release 2.5 and Figures of release 2.0's layout, with the run that
made each of them.

Outline and pins
----------------

The block is a rectangle with a 5 um core margin. The eight buffer macros
stand in two columns along the west and east edges, with the logic in a spine
between them and the descriptor macro at the south end of the spine. Signal
pins lie on met2 along the north and south edges and on met3 along the east
edge. The west edge has no signal pin. The pins are grouped by interface:

- the line input on the north edge over the spine,
- the egress on the east edge, where its nets cross bank 1 in the spans between
  the macro rows,
- the register port on the south edge below the gap east of the descriptor
  macro, and sym_time below the gap west of it,
- the clocks, resets and test controls at the south-west corner, with the scan
  data pins east of them.

The outline and the stretch of edge that each group takes are given in the
sections Figures of release 2.5 and Figures of release 2.0's layout.

Every pin is listed with its edge, layer and position in the document
Chinaberry-FHI pin map, which ``make pin-map`` generates from the delivered
LEF. Each pin is placed near the cells that it connects to, so the bits of a
bus are not in index order along the edge.

Release 2.1 is a new layout of release 2.0's RTL with release 2.0's pins:
every signal pin has the same layer, shape, edge and place, the outline is
the same, and the supply straps meet the west and east edges at the same
places. A top level wired to release 2.0 takes release 2.1 unchanged, and
releases 2.2 and 2.3, new layouts with release 2.1's pins, the same way. The
sign-off's frozen check compares ports, pins, pin order and outline with
release 2.0's final layout, rebuilt from its commit, and ``make
check-supply-pins`` compares the supply pins at the edges.

Signals inside the block are routed on met1 to met4, and met5 carries only the
supply straps. The LEF closes li1 to met4 over the whole block except
for a clearance around each signal pin, so the chip's router reaches the pins
from outside. met5 is left open for the SoC's own straps.

Supply
------

The block has one supply pair, VDD and VSS, at 1.8 V nominal. Both are pins on
met5 straps 5 um wide at a pitch of 27.2 um that run east to west over the
whole block, alternately VDD and VSS, and end at the west and east edges. The
SoC grid must join every strap at both edges. Below the straps the block has
its own met4 stripes over the standard cells and met1 rails, and the macros'
supply pins are joined to the straps. The straps are wide because the
descriptor macro, turned at the south end of the spine, draws its supply
through the one strap of each net that lies on its supply bars.

Static IR drop is limited to 3% of the supply per rail, which is 54 mV. The
share taken inside the block is measured from ideal supplies at its edge pins,
with the power of the sign-off workload and 5 mW added for each SRAM macro, and
is given in the sections Figures of release 2.5 and Figures of release 2.0's layout. The rest of the 3% is left
for the SoC grid and the package up to the supply pins.

Clocks
------

Every clock enters on its own pin. The three functional clocks are
asynchronous to one another and to clk_scan. The SoC supplies all four as plain
clocks, because the test clocking is done inside the block.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Reaches its registers through
     - Clocks
   * - clk_core
     - 12.207 ns (81.92 MHz)
     - 0.367 ns, 0.05 ns
     - core OCC ``u_occ_core``
     - the FIFO read side, parser, match table, writer, buffer, scheduler,
       egress and register file
   * - clk_eth
     - 12.8 ns (78.125 MHz)
     - 0.384 ns, 0.05 ns
     - Ethernet OCC ``u_occ_eth``
     - the input register and FIFO write side
   * - clk_reg
     - 50 ns (20 MHz)
     - 1.5 ns, 0.05 ns
     - test clock mux ``u_reg_clock_mux``
     - the register port front end
   * - clk_scan
     - 40 ns (25 MHz)
     - 1.2 ns, 0.05 ns
     - both OCCs and the test clock mux
     - every scan flop in shift, the clk_reg registers in capture

clk_core and clk_eth must run whenever test_mode is 1, in shift too, because
each OCC's control registers run on the raw fast clock and watch scan_en. Every
clock must run while its domain's reset is asserted.

Each OCC passes its functional clock while test_mode is 0. In test mode it
passes clk_scan while scan_en is 1. While scan_en is 0 it passes the two
capture pulses described under Test if test_occ_sel selects it, and no edge
otherwise. The clk_reg mux passes clk_scan whenever test_mode is 1. Behind the
core OCC each SRAM macro port takes its clock through a gate of its own, which
passes only some of these edges (Macro port clocks).

Resets
------

The three resets are active low and asynchronous. Each is asserted at once and
released through a two-stage synchronizer in its own domain, and each domain
clears its side of every crossing by clocked logic. The resets can therefore
be asserted and released in any order. An assertion must last at least the
minimum length below, which covers the handshakes between the domains.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
   * - rst_core_n
     - clk_core
     - 250 ns (5 clk_reg periods)
   * - rst_eth_n
     - clk_eth
     - 128 ns (10 clk_eth periods)
   * - rst_reg_n
     - clk_reg
     - 150 ns (3 clk_reg periods)

In test mode the synchronizers are bypassed and the reset pins drive the clears
directly, so the tester changes them only while the clocks are stopped.

Port budgets
------------

Each budget counts from the mean clock arrival at the port registers inside the
block, not from the clock pin. An input value is the latest arrival of the input
after that clock edge (the earliest is 0 ns, 1 ns on scan_in), and an output
value is the time left outside the block before the next edge. The mean arrivals
as built are given in the sections Figures of release 2.5 and Figures of release 2.0's layout, and the
delivered Liberty models include them. The block is timed with a
sky130_fd_sc_hd__buf_4 driving each input and 10 fF on each output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func
     - capture
     - shift
   * - rx_tdata, rx_tkeep, rx_tlast, rx_tvalid (in)
     - clk_eth
     - 5.1 ns
     - 5.1 ns
     - bound
   * - tx_tready (in)
     - clk_core
     - 6.1 ns
     - 6.1 ns
     - bound
   * - tx_tdata, tx_tkeep, tx_tlast, tx_tvalid, tx_tuser (out)
     - clk_core
     - 5.5 ns
     - 5.5 ns
     - bound
   * - sym_time (in)
     - clk_core
     - 4.9 ns
     - 4.9 ns
     - bound
   * - reg_req, reg_write, reg_addr, reg_wdata (in)
     - clk_reg
     - 20 ns
     - bound
     - bound
   * - reg_ack, reg_rdata (out)
     - clk_reg
     - 20 ns
     - bound
     - bound
   * - scan_in (in)
     - clk_scan
     - bound
     - bound
     - 10 ns
   * - scan_out (out)
     - clk_scan
     - bound
     - bound
     - 10 ns
   * - rst_core_n, rst_eth_n, rst_reg_n, test_occ_sel (in)
     - none
     - asynchronous
     - asynchronous
     - asynchronous
   * - scan_en (in)
     - clk_scan, falling edge
     - 0
     - 0
     - 10 ns
   * - test_mode (in)
     - none
     - 0
     - 1
     - 1

A port marked bound carries nothing in that mode. Its paths inside the block
are held to a maximum delay of 12.2 ns and have no hold check. The resets and
test_occ_sel have no clock, and their paths are held to the same 12.2 ns with no
hold check in every mode. test_mode is constant within a mode and enters the
timing only by case analysis, as does scan_en in func and capture. In shift,
scan_en counts from the falling edge of clk_scan: it changes at most 10 ns after
that edge, and its paths to every scan enable and to the test enable of every
clock gate are timed to the next rising edge. The pins at which the OCCs take
it are held at their shift values there, and the flow's constraints check the
clock select's scan enable.

Test
----

The block has eight scan chains from scan_in[7:0] to scan_out[7:0]. Every
register is a scan flop except the OCC control registers. The chains are
stitched by location and ordered by clock domain, clk_core first, then clk_eth,
then clk_reg, with a lockup latch (sky130_fd_sc_hd__dlxtn, named
``scan_lockup_*``) wherever a chain passes from one clock tree to the next. No
chain ends on the first stage of a synchronizer, and each ends on a flop with a
reset, so every scan_out is known after reset in functional mode. The
functional clock gates take scan_en on their test enable, and scan_en has a
buffer tree of its own. Chain lengths and lockup latches are given in the
sections Figures of release 2.5 and Figures of release 2.0's layout.

A test runs as follows.

1. With scan_en at 0, and clk_core and clk_eth stopped low or the resets not
   yet released, set test_mode to 1. A fast clock stopped high would leave its
   OCC's enable latch holding the 1 of functional mode, and the first fall of
   scan_en would then clock that domain. It stays at 1 until the test ends, and falls
   only with scan_en at 0 and the fast clocks stopped. Changed at an arbitrary
   phase of a running fast clock it can clip a pulse, and with scan_en at 1 it
   can pass both clocks at once.
2. Start clk_core and clk_eth, at least one whole period before scan_en first
   rises. They run freely for the whole test.
3. Shift with scan_en at 1 on clk_scan. scan_en changes only in the first
   10 ns after a falling edge of clk_scan, in this step and in steps 4 and 6. The tester drives scan_in from 1 ns to
   10 ns after the clk_scan edge and samples scan_out 10 ns before the next.
   While scan_en is 1, set test_occ_sel to the fast domain of the next capture
   (0 for clk_core, 1 for clk_eth) and hold it through that capture.
4. With clk_scan low, lower scan_en. The selected OCC gives its domain exactly
   two whole pulses of its functional clock. At the OCC output the first rises
   3 to 4 fast periods after the fall of scan_en, the second one period later,
   and both have ended within 5.5 fast periods (70.4 ns on clk_eth). At the
   register clock pins the clock tree adds its insertion of at most 3.8 ns, so
   the first pulse rises 3.2 to 4.6 fast periods after scan_en falls at the
   port and the second ends within 77 ns at the slow corner. The other fast
   domain gets no edge, and the clock then stays low until scan_en rises.
5. Keep scan_en at 0 for at least 200 ns after its fall. The next rising edge
   of clk_scan comes no earlier and captures the clk_reg registers.
6. With clk_scan low, raise scan_en and shift out. Keep scan_en at 1 for at
   least one clk_scan period before the next capture.

At every register clock pin each capture pulse is high, and the low phase
between the two pulses is low, for at least 40% of the fast clock's period
(4.88 ns on clk_core, 5.12 ns on clk_eth). The sinks' own minimum pulse widths
are far below that, while a pulse cut by an enable switching inside a phase
falls below the limit. Each fast domain is captured in windows of its own, and
the 200 ns wait is more than twice the 77 ns that the second pulse needs. The
clock sources have a 50% duty cycle.

Macro port clocks
-----------------

Each port of the nine SRAM macros takes its clock through a clock gate of its
own (sky130_fd_sc_hd__sdlclkp_4) beside its clock pin, 18 in all. A gate's
enable is the port's select in the current cycle or in the previous one, the
latter held in a scan flop (``write_last`` or ``read_last``) that the
synchronized core reset sets to 1. Its test enable is scan_en. A macro port
sees these rising edges:

.. list-table::
   :header-rows: 1

   * - Mode
     - Edges at a macro clock pin
   * - func
     - the clk_core edge of each cycle in which the port is selected and of
       the cycle after it, every edge while the core reset is asserted, and
       the first edge after its release
   * - shift
     - every clk_scan edge, because scan_en is 1
   * - capture
     - each capture pulse at which the gate's enable is high, because the
       tester loaded a 1 into the port's last-cycle register or the captured
       logic selects the port

The edge after a selected one finds the chip select high and closes the
access, which the macro otherwise holds open while its clock stays low. A port
that was selected in neither the current nor the previous cycle gets no edge.

In shift the chip selects follow the shifted state, so the last shift edge can
open an access. A capture pattern that loads 0 into that port's last-cycle
register, and whose captured logic does not select the port, leaves the access
open through both capture pulses. A pattern that observes the macros' read data
must therefore load 1 into the 18 last-cycle registers, so that the first
capture pulse closes whatever the last shift edge opened. An access that the
second capture pulse opens stays open until the first unload shift edge,
which closes it because scan_en opens every gate.

``make check-capture-macros`` simulates this on the routed netlist with SDF at
the slow and fast corners: the test protocol above with one clk_core capture,
and a monitor on the 18 macro clock pins that judges each capture pulse. A
port whose last edge had its chip select low must get an edge at that pulse,
and the macro's other port must not be clocked while that access is open. The
rule's loads pass, one of them opening five ports at the second pulse; a load
of 0 into bank 0 slice 0's ``write_last`` with its write opened by the last
shift edge fails on the open access at both pulses and on the read port
clocked beside it. A clk_eth capture, in which the core macros get no pulse,
was not simulated.

The macros' share of the workload power in the sign-off is an estimate. The
views charge the same energy for every edge at a port's clock pin whether its
chip select is asserted or not, so the sign-off figure credits the gates with
the whole energy of every edge that they remove. In silicon a deselected port
draws less, because the macro gates its own internal clocks with the chip
select, and the saving there is smaller than the sign-off figure shows.

Spare cells and metal-only fixes
--------------------------------

The block holds 53 clusters of spare cells, so that a functional fix can be
made in the metal and via layers alone: 42 of 14 cells on a grid, 40 in the
spine and 2 in the opening for slice 0's egress, and 11 small ones of 9 cells
where the grid, as legalized, does not reach every register within 100 um. A grid cluster has
two scan flops (sdfxtp_1 and sdfrtp_1), two each of inv_2, nand2_1 and nor2_1,
one each of a21oi_1, o21ai_1, mux2_1, xor2_1 and buf_8, and a conb_1 tie cell
of its own. A small cluster has one each of inv_2, nand2_1, nor2_1, a21oi_1,
mux2_1, buf_8, sdfxtp_1 and sdfrtp_1, with its conb_1. Its inputs are tied
low (RESET_B high) by that tie cell, its outputs are open, and its flops hang
on a leaf of the clock tree of the registers around it, outside the scan
chains. A cell is named ``spare_<cluster>.<kind>_<index>``, where the kind is
the cell's name without its drive strength (``spare_12.nand2_2`` is the second
NAND gate of cluster 12). The tie cell is ``spare_<cluster>.tie`` and its nets
are ``spare_<cluster>.tie_low`` and ``spare_<cluster>.tie_high``. The mix, the
count and the spacing are derived in the specification (Chinaberry-FHI
specification, Spare cells), and the table of clusters of release 2.5 closes
these notes.

A metal-only fix is made on the routed database of the release:

1. Synthesize the changed RTL. No tool computes the patch, so the changed
   cone of each register is mapped by hand onto spare cells of the nearest
   clusters, every one within about 100 um of the registers that it joins. A
   spare gate drives no more than one cluster pitch of wire (about 140 um of
   routed wire, 35 fF). In release 1.3 a spare gate that drove two pitches
   broke its capacitance limit at the slow corner.
2. Detach the chosen input pins from their cluster's tie nets and connect them
   and the outputs to the nets of the fix. A spare flop keeps its clock pin on
   its leaf. A flop that must be scanned is stitched between two flops of a
   chain on its own clock tree (hold in shift is then +0.20 ns or more at the
   fast corner); stitched between flops of another tree it misses hold in
   shift by up to 0.09 ns, since the mix has no lockup latch. The chain
   lengths of the scan check follow. A used sdfrtp_1 has its RESET_B moved
   from the tie's HI to the reset of its domain.
3. Leave every cell in its place, fill included. No cell is added, removed,
   moved or resized, so the base layers stay as they are.
4. Remove the wires of every net whose pins changed and route those nets again
   on the routed database, with the other wires kept. Antenna faults of the
   new wires are cleared by routing, because a diode is a new cell: a wire
   that reaches its driver only through a higher layer jumps up within about
   40 um of met3, or 90 um of met1 and met2, of the gate it drives. A net of
   more than about 1 mm on met3 and met4 into flop inputs is over the ratio
   even so, which is why a fix is made from the clusters nearest its
   registers and a flag for several egress slices takes a cluster beside
   each slice.
5. Sign off with the new netlist as the synthesized one and a frozen section
   whose start is a copy of the release's final DEF, for example:

   .. code-block:: toml

      [frozen]
      start = "build/release/chinaberry_fhi.def"
      keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
      reason = "metal-only fix on the spare cells"

   The clock tree and its sinks are unchanged, because every spare flop was a
   sink before the fix. The netlist and the logic change by intent and are not
   kept.

Release 1.3 was made this way on the routed database of release 1.2, from 27
spare cells of four clusters (run record Release 1.3: the bounds-write change
in metal). Release 2.0 holds that function in its RTL and is laid out afresh.

SRAM views
----------

The sky130 SRAM macros (eight sky130_sram_2kbyte_1rw1r_32x512_8 and one
sky130_sram_1kbyte_1rw1r_32x256_8) have a typical Liberty view only (1.8 V,
25 C). The following rest on it:

- every delay and check at the macro pins at the slow and fast corners,
  which is the typical figure derated by 10% (below), and with it the slacks
  of paths into and out of the macros and the block's slow and fast Liberty
  models where such paths set them,
- the clock-pin load of the macros, which are leaves of the clk_core tree, in
  the insertion delay and skew,
- the timing of the read data, which the macros give after the falling edge of
  clk_core,
- the macros' share of the workload power (Macro port clocks).

The constraints derate the macros' delays and checks by 1.10 late and 0.90
early. The timer applies the late factor to the read delay on setup paths and
to each setup check, and the early factor to the read delay on hold paths and
to each hold check. The views' setup of 0.103 ns is so timed as 0.1133 ns,
and their hold of -0.056 ns as -0.0504 ns, which raises each hold requirement
because every hold value of the views is negative. A view with a positive hold
value would need a factor above 1 on hold. The timer derates no pulse-width
arc, so the constraints set each macro clock pin's minimum pulse width at
1.10 times the view's (1.0758 ns on the buffer macros, 0.985 ns on the
descriptor). The minimum period (1.956 and 1.791 ns) is not derated. The
block's sign-off reads the early check factor as help and lists that in its
pending rows, and its own pulse-width check reads the views' arcs raw, so the
derated pulse width is judged by ``make sram-budget``.

The views ask 0.04 ns of slew on the address and mask pins, which no cell of
the kit can drive. These pins are held to the constraints' 1.5 ns limit
instead. Every timing figure through a macro is an estimate until the macros
have views at the slow and fast corners.

Budget for new views
~~~~~~~~~~~~~~~~~~~~

``make sram-budget`` gives, for each macro and each arc that the design uses,
the value that a new view may have and the released layout still pass. It
reads the final DEF of release 2.5 (and stops on any other), the sign-off's
extracted parasitics and the mode constraints, in func and capture at the
slow and fast corners. The arcs are clk0 with addr0, csb0 and din0 on the
write port 0 and clk1 with addr1, csb1 and dout1 on the read port 1. dout0 is
open, and web0 and wmask0 are tied to 0 and 1 by tie cells, so they carry no
budget. With the view's read delay r, the derate d = 1.10 and the slack S of
the worst path from a dout1 pin at the slow corner, a new value r' passes
while k r' <= 1.10 r + S, where k is the late derate in use with the new
view. Setup takes the same form with the check as timed plus its slack, and
hold the same with the hold check as timed (0.90 times the view's) plus the
hold slack at the fast corner. A hold bound is given for k = 1.10, because a
new view's hold value can only bind where it is positive, and a positive
value is pessimistic only under a factor above 1. A pulse width w' passes
while k w' is within the shortest phase at the pin, and a minimum period p'
while k p' is within the clock's period. The bounds are given for k as kept
(1.10 late, 0.90 for the earliest read data) and for k = 1.00, as would be
used once views at the corners replace the derate. A new view's
tables must be read at the conditions given with each figure, because the
views' slew index ends at 0.04 ns, while on the released layout the macros'
clock pins see 0.084 to 0.224 ns at the slow corner and 0.038 to 0.086 ns at
the fast one, and their input pins 0.066 to 1.145 ns and 0.030 to 0.548 ns. The earliest read data is bounded by a negative number, so it binds no
view, because read data leaves at the falling edge, half a period after the
rising edge that its hold check is taken against.

.. include:: sram_budget.rst

The full table, every macro and mode, is in the run record
(``runs/sram_budget.txt``).

What the kit's corner views support
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit holds seven views of an older macro of the same generator,
sram_1rw1r_32_256_8_sky130, and ``make sram-corner-views`` reads each against
its TT_1p8V_25C view (report SRAM corner views). None is a separate
characterization. In every view the read delays and output transitions are
the typical tables times one factor that fits every printed figure: 1.100 at
SS, 0.900 at FF, 0.765 at 0 C, 13.18 at 100 C, 1.059 at 1.7 V and 0.948 at
1.9 V. Setup (0.165 ns) and hold (-0.052 ns) are the same in every view, and
the pulse width and minimum period move with the delays. The headers don't
name the conditions either. SS and FF carry the typical header (process 1.0,
1.8 V, 25 C), the 0 C and 100 C views keep a nominal temperature of 25 C, and
the 1.7 V and 1.9 V views a nominal voltage of 1.8 V.

The two temperature views describe no single trend (0.94% per degree from
0 C to 25 C, 16.2% per degree from 25 C to 100 C), and the 100 C factor lies
far beyond the largest move of any sky130_fd_sc_hd cell between tt_025C_1v80
and tt_100C_1v80 (1.463). Its read data of 5.92 to 7.83 ns would not arrive
within the 6.104 ns that clk_core leaves after the falling edge. The 1.7 V and
1.9 V views agree with each other (5.9% and 5.2% per 0.1 V), but they are
scaled copies like the rest. The older macro is not the design's macro in any
case: against sky130_sram_1kbyte_1rw1r_32x256_8 its read data is 0.110 ns
later, its setup 0.165 ns against 0.103 ns and its pulse width 0.0595 ns
against 0.8955 ns.

No corner factor is drawn from these views, so the kit covers no condition of
the macros other than the typical one, and 100 C in particular is not
covered. That the SS and FF views carry exactly the sign-off's factors
confirms nothing, because they were made from the typical view with those
factors. The macros' timing at the slow and fast corners rests on the derate
of 1.10 and 0.90, which stays until views at the corners exist.

Views
-----

The hand-off views are written from the final layout into ``build/views`` and
are never committed. ``make views`` builds the final layout where needed
(``make final``), writes every view and reads each one back in the program that
takes it in. ``make pin-map`` writes the Chinaberry-FHI pin map from the LEF of
that folder.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Target
     - Contents
   * - Layout
     - ``chinaberry_fhi.gds``
     - ``make views`` (also ``make final``)
     - the final layout with every cell and macro streamed in
   * - Abstract
     - ``chinaberry_fhi.lef``
     - ``make views``
     - outline, signal pins on their edges and layers, VDD and VSS on the
       met5 straps, obstructions
   * - Timing models
     - ``chinaberry_fhi_<mode>_<corner>.lib``
     - ``make views``
     - port timing and the clock pins, one model for each of func, shift and
       capture at each corner, written without the board's driver
   * - Netlist
     - ``chinaberry_fhi.v``
     - ``make views``
     - the final netlist with scan, without supply pins and without taps and
       fill
   * - Netlist with supplies
     - ``chinaberry_fhi_supply.v``
     - ``make views``
     - every instance of the layout, taps and fill included, with VDD and VSS
       on every cell, for LVS and power analysis
   * - Parasitics
     - ``chinaberry_fhi_<corner>.spef``
     - ``make views``
     - extracted with the kit's Calibre RC rules, max at the slow corner, nom
       at the typical and min at the fast
   * - Constraints
     - ``func.sdc``, ``shift.sdc``, ``capture.sdc``
     - ``make views``
     - written by the timer from the mode constraints on the routed layout,
       with every port budget resolved to a number, and with no source line
       and no path of the build machine; func and capture carry the data
       checks of the OCC clock selects' fast enables with their multicycle
       settings

The corners are ss_100C_1v60 (slow, max RC), tt_025C_1v80 (typical) and
ff_n40C_1v95 (fast, min RC), each with 5% on-chip variation on cells and
wires.

The block is hardened flat as one level and holds no hardened partition, so
flat timing across a hierarchy does not apply to this flat block. Its own
sign-off times the whole layout flat. The chip can time it through the Liberty
models, or flat from the netlist and SPEF.

Figures of release 2.5
----------------------

Release 2.5's layout differs from release 2.4's inside the outline only, with
release 2.1's pins, so its views replace release 2.4's and the top's own timing
is read again from them. Its RTL gives a deadline check in every cycle after a
numerology change, and its clock tree stage groups the copies of a clock gate
closer together. The figures below are those of the kept layout of release 2.5
(run record Release 2.5), from its recorded sign-off run, its clock report
(``make check-clock-report``) and its scan shift check, beside release 2.4's.
The subsections after this one give release 2.0's figures and were not made
again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.5
     - Release 2.4
   * - Power of the sign-off workload, typical corner
     - 92.3 mW
     - 91.9 mW
   * - Static IR drop inside the block, VDD / VSS
     - 1.56 mV (0.086%) / 0.60 mV (0.033%)
     - 1.94 mV (0.108%) / 0.67 mV (0.037%)
   * - clk_core insertion, slow, raw and with late derate; skew
     - 2.846 to 3.460 ns, 3.633 ns; 0.614 ns
     - 2.828 to 3.438 ns, 3.610 ns; 0.610 ns
   * - clk_eth insertion, slow, raw and with late derate; skew
     - 2.648 to 2.837 ns, 2.978 ns; 0.189 ns
     - 2.665 to 2.873 ns, 3.017 ns; 0.208 ns
   * - Mean clock arrival at the port registers, func, slow / typical / fast
     - clk_core 3.209 / 1.816 / 1.234 ns, clk_eth 2.788 / 1.577 / 1.070 ns,
       clk_reg 2.537 / 1.424 / 0.944 ns
     - clk_core 3.236 / 1.828 / 1.239 ns, clk_eth 2.782 / 1.578 / 1.072 ns,
       clk_reg 2.542 / 1.423 / 0.945 ns
   * - Mean clock arrival at the port registers, shift, clk_scan, slow /
       typical / fast
     - 3.168 / 1.788 / 1.212 ns, over every scan flop, which scan_en reaches
     - 3.175 / 1.791 / 1.212 ns
   * - Port registers from their clock's mean arrival, at worst
     - 0.405 ns on clk_core, at the sym_time register ``time_pin[6]``
       (0.609 ns on clk_scan in shift, limit 1.2 ns)
     - 0.301 ns on clk_core (0.613 ns on clk_scan in shift)
   * - Clock pin slew, typical corner
     - 136 ps (limit 150 ps)
     - 135 ps
   * - Setup, slow corner, func / shift / capture
     - +1.233 / +0.660 / +1.233 ns
     - +0.863 / +1.510 / +0.863 ns
   * - scan_en in shift, setup at the slow corner, worst path
     - +0.660 ns, to a scan flop of the egress skid buffer
     - +1.510 ns, to a clock gate of the match table
   * - Hold, fast corner, func / shift / capture
     - +0.142 / +0.142 / +0.142 ns
     - +0.141 / +0.141 / +0.141 ns
   * - Scan chains
     - 8 chains of 979 to 981 flops
     - 8 chains of 979 to 981 flops
   * - Spare cells
     - 52 clusters, 678 cells, every register within 100 um (the spare table)
     - 52 clusters, 678 cells

The clk_core registers of bank 1's south band, the egress of slice 0 and its
tx port registers among them, and the read gates of bank 1 slice 0 and of the
descriptor are clocked by a band leg of their own along the south edge
(specification, Clock structure). The OCC fast enables' setup slack was not
read again for this release; the clock report passed its enable checks.

Figures of release 2.0's layout
-------------------------------

The figures in this section belong to the layout of release 2.0. It was made
by the flow of commit 0be54a5 and recorded by ``make signoff`` with
``--record``, which gave SIGNOFF PASS in func, shift and capture. The release
commit fb57d9d holds the same sources as 0be54a5. Every run below was made on
that layout, and the run column names the one that gives each figure:

- sign-off, that recorded run of ``make signoff``,
- clock report, ``make check-clock-report`` on the final layout,
- floorplan check, ``make check-floorplan`` on the placed layout of the same
  flow run,
- scan shift, ``make check-scan-shift``, which traces the chains in the final
  netlist and shifts through each of them in simulation,
- OCC simulation, ``make check-occ-gate`` on the routed netlist with SDF at the
  slow and fast corners,
- LEF, the abstract written by ``make views`` and read by ``make pin-map``.

Releases 1.2 and 1.3 are described in these notes as of their own commits
(b1f7548 and b15d207).

Outline, pins and supply
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Die
     - 1,872 x 1,848 um (3.459 mm2), aspect 1.013
     - sign-off, floorplan check
   * - Core rows
     - 1,861.62 x 1,836.00 um
     - sign-off
   * - Utilization by the project's rule, placed
     - 44.5% (0.344 mm2 of cells over 0.772 mm2, spare cells included)
     - floorplan check
   * - Signal pins
     - 146 north, 152 east, 111 south, 0 west
     - floorplan check, LEF
   * - Line input pins (rx_*)
     - north edge, x 831.84 to 1,065.66 um, met2
     - LEF
   * - Egress data pins (tx_tdata, tx_tkeep)
     - east edge, four groups of 36 pins at y 6.31 to 39.93 um, 905.95 to
       943.65 um, 1,362.23 to 1,397.21 um and 1,815.79 to 1,839.89 um, met3
     - LEF
   * - Egress handshake pins (tx_tvalid, tx_tready, tx_tlast, tx_tuser)
     - east edge, y 482.31 to 487.37 um, met3
     - LEF
   * - Register port (reg_*)
     - south edge, x 1,149.24 to 1,183.42 um, met2
     - LEF
   * - sym_time
     - south edge, x 718.68 to 722.96 um, met2
     - LEF
   * - Clocks, resets, test_mode, test_occ_sel, scan_en
     - south edge, x 175.88 to 179.70 um except scan_en, which is at x 70.08
       to 70.22 um, met2
     - LEF
   * - scan_in, scan_out
     - south edge, x 200.26 to 203.62 um (scan_in[7:0]) and 396.68 to
       400.04 um (scan_out[7:0]), met2
     - LEF
   * - Supply straps
     - met5, 5 um wide at 27.2 um pitch, each from the west edge to the east
       edge: 67 of VDD from y 27.80 um, 68 of VSS from y 10.12 um
     - LEF
   * - Static IR drop inside the block, VDD
     - 1.11 mV, 0.062% of 1.8 V and 2.1% of the 3% budget
     - sign-off
   * - Static IR drop inside the block, VSS
     - 0.72 mV, 0.040% of 1.8 V and 1.3% of the 3% budget
     - sign-off
   * - Power of the sign-off workload, typical corner
     - 91.7 mW (118.8 mW in release 1.3)
     - sign-off

The LEF also lists one short VDD piece on met5, 2.5 um wide, at y 1,380.85 um
from x 1,198.42 to 1,634.26 um. It lies inside the outline and reaches neither
edge. It is part of the block's own grid and is joined to the VDD straps inside
the block. The IR drop is computed with ideal supplies at the met5 pins, so the
SoC grid's share is not included.

Clocks and timing
~~~~~~~~~~~~~~~~~

Insertion delay runs from the clock pin to the register and macro clock pins
behind the OCC, at the slow corner. It is judged with a 5% late derate against
the target of 3.8 ns, which this layout meets on clk_core and clk_eth in func
and in capture, where the fast clock passes the same cells. Skew, taken
without derate, is within its limits of 0.7 ns on clk_core and 0.5 ns on
clk_eth. The OCC control registers, which take the raw clock ahead of the OCC,
see 0.28 to 0.29 ns (clock report).

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Insertion delay, slow
     - With late derate
     - Skew, slow
     - Run
   * - clk_core
     - func and capture
     - 2.888 to 3.449 ns
     - 3.621 ns
     - 0.561 ns
     - clock report
   * - clk_eth
     - func and capture
     - 2.566 to 3.031 ns
     - 3.182 ns
     - 0.465 ns
     - clock report

The latest sink of each tree takes its insertion from these segments, in ns
without derate at the slow corner, with the cells that each passes (clock
report). On clk_core it is a mask register of match entry 29
(``u_match.gen_entry[29].eaxc_mask[10]``) behind a copy of that entry's clock
gate, and the four taps of the core trunk arrive within 0.067 ns. On clk_eth
it is ``u_rx_fifo.gen_word[1].word_bits[39]`` behind its gate, on the single
tap of that trunk.

.. list-table::
   :header-rows: 1

   * - Segment
     - clk_core
     - clk_eth
   * - port and OCC (port buffer, clock select)
     - 0.635 (2)
     - 0.625 (2)
   * - trunk (clkinv_16, to the tap's output)
     - 1.613 (4)
     - 1.365 (4)
   * - upper tree (upper and branch inverter)
     - 0.762 (2)
     - 0.618 (2)
   * - lower tree (wire)
     - 0.005
     - 0.002
   * - leaf (leaf buffer or clock gate)
     - 0.434 (1)
     - 0.421 (1)
   * - total
     - 3.449 (9)
     - 3.031 (9)

At every clock pin each capture pulse and the low phase between them stay
above 40% of the period. At the slow corner the shortest high phase is
6.165 ns on clk_core and 6.478 ns on clk_eth, and the shortest low phase 5.904
and 6.255 ns (clock report). Clock pin slews are at most 0.21 ns at the slow
corner (clock report) and 128 ps at the typical one (sign-off, limit 150 ps).

The port budgets count from these mean clock arrivals at the port registers
(sign-off):

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Slow
     - Typical
     - Fast
   * - clk_core
     - func
     - 3.24 ns
     - 1.82 ns
     - 1.24 ns
   * - clk_eth
     - func
     - 2.89 ns
     - 1.62 ns
     - 1.09 ns
   * - clk_reg
     - func
     - 3.13 ns
     - 1.75 ns
     - 1.16 ns
   * - clk_core
     - capture
     - 3.24 ns
     - 1.82 ns
     - 1.24 ns
   * - clk_eth
     - capture
     - 2.89 ns
     - 1.62 ns
     - 1.09 ns
   * - clk_scan
     - capture
     - 3.15 ns
     - 1.76 ns
     - 1.17 ns
   * - clk_scan
     - shift
     - 3.20 ns
     - 1.80 ns
     - 1.22 ns

The port registers of every clock lie within 0.277 ns of its mean arrival
(sign-off). The worst slacks of each mode and corner are (sign-off):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, typical
     - Setup, fast
     - Hold, slow
     - Hold, typical
     - Hold, fast
   * - func
     - +1.263 ns
     - +3.253 ns
     - +4.104 ns
     - +0.478 ns
     - +0.225 ns
     - +0.106 ns
   * - shift
     - +4.127 ns
     - +4.991 ns
     - +5.287 ns
     - +0.499 ns
     - +0.226 ns
     - +0.112 ns
   * - capture
     - +1.263 ns
     - +3.253 ns
     - +4.104 ns
     - +0.499 ns
     - +0.226 ns
     - +0.112 ns

The worst hold path at the fast corner is ``reg_addr[2]`` into
``u_reg_frontend.addr_in[2]``. Each enable of the OCC clock selects is timed
against the clock beside it (clock report):

.. list-table::
   :header-rows: 1

   * - Enable
     - Constraints
     - Setup, slow
     - Hold, fast
   * - fast enable (B2), core select
     - flow, func, capture
     - +4.555 ns
     - +0.192 ns
   * - fast enable (B2), Ethernet select
     - flow, func, capture
     - +4.910 ns
     - +0.180 ns
   * - scan select (A2), both selects
     - flow
     - +2.845 ns
     - +1.916 ns

Scan chains
~~~~~~~~~~~

The chains hold 7,836 scan flops, and the 84 spare flops stand outside them
(scan shift). Chains 0 to 5 hold clk_core flops only. Chains 6 and 7 run from
clk_core through clk_eth to clk_reg and end on a clk_reg flop. Each of them has
two lockup latches, one where it passes from clk_core to clk_eth and one where
it passes from clk_eth to clk_reg, four in all.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Lockup latches
     - Last flop
   * - 0
     - 979
     - 0
     - ``u_reg_file.base[0][1]``
   * - 1
     - 980
     - 0
     - ``u_reg_file.gen_counter[17].value[0]``
   * - 2
     - 979
     - 0
     - ``u_match.gen_entry[31].entry_valid``
   * - 3
     - 980
     - 0
     - ``u_match.gen_entry[22].entry_valid``
   * - 4
     - 979
     - 0
     - ``u_match.gen_entry[15].entry_valid``
   * - 5
     - 980
     - 0
     - ``u_rx_fifo.read_gray[3]``
   * - 6
     - 979
     - 2
     - ``u_reg_frontend.req_level``
   * - 7
     - 980
     - 2
     - ``u_reg_frontend.u_ack_sync.sync_stage2``

Every chain shifted its traced length with no fault in simulation of the final
netlist (scan shift).

Capture pulses
~~~~~~~~~~~~~~

The OCC simulation sweeps the phase of scan_en against each fast clock, in 128
steps of 95.4 ps on clk_core and 128 steps of 100.0 ps on clk_eth, with both
values of test_occ_sel, and observes one register clock pin in each fast domain.
At each corner it gave 1,024 pulses in 512 captures on the selected domain and
none on the other (OCC simulation).

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - clk_core shortest high, shortest low (limit 4.88 ns)
     - 6.223 ns, 5.984 ns
     - 6.114 ns, 6.093 ns
   * - clk_eth shortest high, shortest low (limit 5.12 ns)
     - 6.525 ns, 6.275 ns
     - 6.410 ns, 6.390 ns
   * - clk_core first pulse, from the fall of scan_en
     - 3.45 to 4.45 periods
     - 3.17 to 4.17 periods
   * - clk_eth first pulse, from the fall of scan_en
     - 3.40 to 4.39 periods
     - 3.16 to 4.15 periods
   * - clk_core last fall, from the fall of scan_en
     - 72.70 ns
     - 69.17 ns
   * - clk_eth last fall, from the fall of scan_en
     - 75.55 ns
     - 72.30 ns

The enable watch saw every enable change in test mode and none while its clock
was high, at both corners (OCC simulation).

Spare cells
~~~~~~~~~~~

The table below, unlike the rest of this section, is release 2.5's. It is
generated from the final DEF by ``make spare-table``, and ``make signoff``
requires it to be that layout's.

.. include:: spare_cells.rst
