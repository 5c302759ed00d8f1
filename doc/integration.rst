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
depend on the routed layout are kept together in the last section, Figures of
the routed layout, with the run that made each of them, so that they can be
replaced as a whole when a new layout is signed off.

Outline and pins
----------------

The block is a rectangle with a 5 um margin between the die and the core rows.
Signal pins lie on met2 along the north and south edges and on met3 along the
east and west edges. They are grouped by interface: the line input, the egress,
the register port with sym_time, and the clocks, resets and test controls with
the scan data pins beside them. The outline and the stretch of edge that each
group takes are given in the section Figures of the routed layout.

Every pin is listed with its edge, layer and position in the document
Chinaberry-FHI pin map, which ``make pin-map`` generates from the delivered
LEF. Each pin is placed near the cells that it connects to, so the bits of a
bus are not in index order along the edge.

Signals inside the block are routed on met1 to met4, and met5 carries only the
supply straps. The LEF closes li1 to met4 over the whole block except
for a clearance around each signal pin, so the chip's router reaches the pins
from outside. met5 is left open for the SoC's own straps.

Supply
------

The block has one supply pair, VDD and VSS, at 1.8 V nominal. Both are pins on
met5 straps of 1.6 um at a pitch of 27.2 um that run east to west over the
whole block, alternately VDD and VSS, and end at the west and east edges. The
SoC grid must join every strap at both edges. Below the straps the block has
its own met4 stripes over the standard cells and met1 rails, and the macros'
supply pins are joined to the straps.

Static IR drop is limited to 3% of the supply per rail, which is 54 mV. The
share taken inside the block is measured from ideal supplies at its edge pins,
with the power of the sign-off workload and 5 mW added for each SRAM macro, and
is given in the section Figures of the routed layout. The rest of the 3% is left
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
passes clk_scan while scan_en is 1, and while scan_en is 0 it passes only the
two capture pulses described under Test. The clk_reg mux passes clk_scan
whenever test_mode is 1.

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
as built are given in the section Figures of the routed layout, and the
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
   * - test_mode, scan_en (in)
     - none
     - 0, 0
     - 1, 0
     - 1, 1

A port marked bound carries nothing in that mode. Its paths inside the block
are held to a maximum delay of 12.2 ns and have no hold check. The resets and
test_occ_sel have no clock, and their paths are held to the same 12.2 ns with no
hold check in every mode. test_mode and scan_en are constant within a mode and
enter the timing only by case analysis.

Test
----

The block has eight scan chains from scan_in[7:0] to scan_out[7:0]. Every
register is a scan flop except the OCC control registers. The chains are
stitched by location and ordered by clock domain, clk_core first, then clk_eth,
then clk_reg, with a lockup latch (sky130_fd_sc_hd__dlxtn_1, named
``scan_lockup_*``) wherever a chain passes from one clock tree to the next. No
chain ends on the first stage of a synchronizer, and each ends on a flop with a
reset, so every scan_out is known after reset in functional mode. The
functional clock gates take scan_en on their test enable, and scan_en has a
buffer tree of its own. Chain lengths and the domains of each chain are given
in the section Figures of the routed layout.

A test runs as follows.

1. With the clocks stopped, set test_mode to 1 and test_occ_sel to the fast
   domain under test (0 for clk_core, 1 for clk_eth). Both stay fixed until the
   test ends.
2. Start clk_core and clk_eth, which run freely for the whole test.
3. Shift with scan_en at 1 on clk_scan. The tester drives scan_in from 1 ns to
   10 ns after the clk_scan edge and samples scan_out 10 ns before the next.
4. With clk_scan low, lower scan_en. The selected OCC gives its domain exactly
   two whole pulses of its functional clock. The first rises 3 to 4 fast
   periods after the fall of scan_en, the second one period later, and both
   have ended within 5.5 fast periods (67.1 ns on clk_core, 70.4 ns on
   clk_eth). The other fast domain gets no pulse, and the clock then stays low
   until scan_en rises.
5. Wait at least 200 ns after the fall of scan_en. The next rising edge of
   clk_scan then captures the clk_reg registers.
6. With clk_scan low, raise scan_en and shift out.

Each fast domain is therefore captured in tests of its own. The 200 ns wait
covers the synchronizer and edge detection of the OCC and both pulses at the
slower clk_eth, with margin.

SRAM views
----------

The sky130 SRAM macros (eight sky130_sram_2kbyte_1rw1r_32x512_8 and one
sky130_sram_1kbyte_1rw1r_32x256_8) have a typical Liberty view only. The
following rest on it:

- every delay and check at the macro pins at the slow and fast corners, which
  is the typical figure derated by 10% (1.10 late, 0.90 early), and with it the
  slacks of paths into and out of the macros and the block's slow and fast
  Liberty models where such paths set them,
- the clock-pin load of the macros, which are leaves of the clk_core tree, in
  the insertion delay and skew,
- the timing of the read data, which the macros give after the falling edge of
  clk_core.

The views ask 0.04 ns of slew on the address and mask pins, which no cell of
the kit can drive. These pins are held to the constraints' 1.5 ns limit
instead. Every timing figure through a macro is an estimate until the macros
have views at the slow and fast corners.

Views
-----

The hand-off views are written from the final layout into ``build/views``
and are never committed. ``make views`` builds the final layout where needed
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
     - the final netlist with scan, without supply pins and without taps,
       fill and decaps
   * - Netlist with supplies
     - ``chinaberry_fhi_supply.v``
     - ``make views``
     - the same with VDD and VSS on every cell, for LVS and power analysis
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
       and no path of the build machine

The corners are ss_100C_1v60 (slow, max RC), tt_025C_1v80 (typical) and
ff_n40C_1v95 (fast, min RC), each with 5% on-chip variation on cells and
wires.

The block is hardened flat as one level and holds no hardened partition, so
flat timing across a hierarchy does not apply to this flat block. Its own
sign-off times the whole layout flat. The chip can time it through the Liberty
models, or flat from the netlist and SPEF.

Figures of the routed layout
----------------------------

The figures in this section belong to the last routed layout, made from commit
29040c3 and signed off as recorded in the run records Scan chain ends and
sign-off of the current RTL and Sign-off from a clean checkout. A new layout
replaces every figure here. The run column names the run on that layout that
gives each figure:

- sign-off, the sign-off run of the layout (``make signoff``),
- clock report, ``make check-clock-report`` on the same layout, without
  derates,
- stitching, the scan stitching stage of the same flow run,
- LEF, the LEF written by ``make views`` from the layout and read by
  ``make pin-map``.

Outline, pins and supply
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Die
     - 1,990 x 2,085 um (4.149 mm2), aspect 1.05
     - sign-off
   * - Core
     - 1,979.84 x 2,072.64 um
     - sign-off
   * - Line input pins (rx_*)
     - north edge, x 437.2 to 759.3 um, met2
     - LEF
   * - Egress pins (tx_*)
     - east edge, y 465.3 to 1,699.1 um, met3
     - LEF
   * - Register port and sym_time
     - south edge, x 1,518.2 to 1,744.6 um, met2
     - LEF
   * - Clocks, resets, test_mode, test_occ_sel, scan_en
     - south edge, x 164.8 to 179.7 um, met2
     - LEF
   * - scan_in, scan_out
     - west edge, y 20.6 to 180.0 um, met3
     - LEF
   * - Supply straps
     - 76 for each of VDD and VSS, VDD from y 22.37 um, VSS from 12.85 um,
       27.2 um pitch
     - LEF
   * - Static IR drop inside the block, VDD
     - 0.86 mV, 0.048% of 1.8 V and 1.6% of the 3% budget
     - sign-off
   * - Static IR drop inside the block, VSS
     - 0.58 mV, 0.032% of 1.8 V and 1.1% of the 3% budget
     - sign-off
   * - Power of the sign-off workload
     - 119 mW
     - sign-off

Clocks and timing
~~~~~~~~~~~~~~~~~

Insertion delay runs from the clock pin to the register and macro clock pins
behind the OCC, at the slow corner. The OCC control registers, which take the
raw clock ahead of the OCC, see 0.72 to 0.86 ns on clk_core and 0.54 ns on
clk_eth (clock report). This layout misses the targets of 3.8 ns of insertion
delay and of 0.7 ns (clk_core) and 0.5 ns (clk_eth) of skew.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Insertion delay, slow
     - Skew, slow
     - Run
   * - clk_core
     - func
     - 6.69 to 7.49 ns
     - 0.80 ns
     - clock report
   * - clk_core
     - capture
     - 7.16 to 7.96 ns
     - 0.80 ns
     - clock report
   * - clk_eth
     - func
     - 4.92 to 5.58 ns
     - 0.66 ns
     - clock report
   * - clk_eth
     - capture
     - 5.52 to 6.18 ns
     - 0.66 ns
     - clock report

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
     - 7.34 ns
     - 4.08 ns
     - 2.69 ns
   * - clk_eth
     - func
     - 5.60 ns
     - 3.10 ns
     - 2.05 ns
   * - clk_reg
     - func
     - 6.22 ns
     - 3.47 ns
     - 2.33 ns
   * - clk_core
     - capture
     - 7.81 ns
     - 4.30 ns
     - 2.82 ns
   * - clk_eth
     - capture
     - 6.20 ns
     - 3.38 ns
     - 2.23 ns
   * - clk_scan
     - capture
     - 6.26 ns
     - 3.49 ns
     - 2.34 ns
   * - clk_scan
     - shift
     - 6.80 ns
     - 3.76 ns
     - 2.48 ns

The port registers of a clock lie within 0.53 ns of its mean arrival, the
widest spread being that of clk_scan in shift (sign-off). The worst setup slack
is +0.642 ns in func and in capture at the slow corner, and the worst hold
slack +0.104 ns in func and +0.115 ns in shift and capture at the fast corner
(sign-off).

Scan chains
~~~~~~~~~~~

The chains hold 7,814 scan flops, 6,361 on clk_core, 1,329 on clk_eth and 124
on clk_reg (stitching). Chains 0 to 5 hold clk_core flops only. Chains 6 and 7
run from clk_core through clk_eth to clk_reg, so that the clk_eth flops, whose
tree arrives about 1.7 ns before the core tree in shift, lie inside a chain and
not at its ends. Each of these two chains has two lockup latches, four in all.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - clk_core, clk_eth, clk_reg
     - Last flop
   * - 0
     - 976
     - 976, 0, 0
     - ``u_reg_file.access_done``
   * - 1
     - 977
     - 977, 0, 0
     - ``u_match.gen_entry[42].entry_valid``
   * - 2
     - 977
     - 977, 0, 0
     - ``u_match.gen_entry[18].entry_valid``
   * - 3
     - 977
     - 977, 0, 0
     - ``u_reg_file.gen_counter[19].value[12]``
   * - 4
     - 976
     - 976, 0, 0
     - ``u_reg_file.gen_counter[0].value[18]``
   * - 5
     - 977
     - 977, 0, 0
     - ``u_scheduler.ring_tail[0][5]``
   * - 6
     - 976
     - 250, 664, 62
     - ``u_reg_frontend.req_in``
   * - 7
     - 978
     - 251, 665, 62
     - ``u_reg_frontend.reg_rdata[1]``

The lengths were confirmed by shifting through every chain in simulation of the
final netlist (run record Scan chain ends and sign-off of the current RTL).
