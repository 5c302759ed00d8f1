Chinaberry-FHI integration notes
================================

Chinaberry-FHI is delivered as one hardened block, ``chinaberry_fhi``, for the
radio-unit SoC. The chip has one such port. This document says what the SoC
must provide around the block and which views it receives.

Views
-----

``make views`` builds every hand-off view from a clean checkout into
``build/views/``. None of them is committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``chinaberry_fhi.gds``
   * - Abstract
     - ``chinaberry_fhi.lef``
   * - Timing, per corner
     - ``chinaberry_fhi_<corner>.lib`` (ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95)
   * - Netlist
     - ``chinaberry_fhi.v`` (final, with scan)
   * - Parasitics, per corner
     - ``chinaberry_fhi_<corner>.spef``
   * - Constraints, per mode
     - ``func.sdc``, ``shift.sdc``, ``capture.sdc`` from ``constraints/``

The SRAM macros have a typical Liberty view only. Every timing figure that
includes an SRAM path is therefore an estimate, derated by 10% in both
directions at the slow and fast corners.

Clocks and resets
-----------------

All clocks and resets enter at the south-west corner, beside the clock
generator and the SerDes. clk_core (81.92 MHz) and clk_eth (78.125 MHz) each
pass an on-chip clock controller inside the block, and clk_reg passes a test
clock mux, so the SoC supplies plain clocks. Every clock must run while its
reset is asserted. The resets are asynchronous and active low, with the minimum
lengths of the interface specification (rst_core_n 250 ns, rst_eth_n 128 ns,
rst_reg_n 150 ns); they may be asserted and released in any order.

Ports
-----

The line input pins lie on the west part of the north edge, next to the PCS;
the egress pins on the east edge toward the low-PHY; the register port and
sym_time on the east part of the south edge; clocks, resets and test controls at
the south-west corner, with the scan data pins on the west edge near it. Pins
are on met2 (north and south edges) and met3 (east and west edges). Port
budgets count from the mean clock arrival at the port registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - rx_*
     - clk_eth
     - input arrives 5.1 ns after the clock edge
   * - tx_tready
     - clk_core
     - input arrives 6.1 ns after the clock edge
   * - tx_* outputs
     - clk_core
     - 5.5 ns are left outside the block
   * - sym_time
     - clk_core
     - input arrives 4.9 ns after the clock edge
   * - reg_*
     - clk_reg
     - 20 ns each way

The block's timing assumes each input is driven by a sky130_fd_sc_hd__buf_4 and
each output drives 10 fF.

Power
-----

The block has one supply pair, vccd1 and vssd1 at 1.8 V nominal, on met5 straps
that end at the west and east edges; the SoC grid joins them there. Signals use
met1 to met4 only, so met5 above the block is free for the SoC's straps that
run in the same direction. Static IR drop within the block is held to 3% per
rail with each SRAM counted at 5 mW.

Test
----

The block has eight scan chains between scan_in[7:0] and scan_out[7:0],
clocked by clk_scan in shift. The tester sets test_mode to 1, shifts with
scan_en 1, and captures by lowering scan_en with clk_scan low: the OCC chosen by
test_occ_sel (0 for clk_core, 1 for clk_eth) then gives its domain two pulses of
its functional clock, and the other domain stays still. The clk_reg registers
capture on clk_scan. The tester waits at least 200 ns after scan_en falls
before the next rising edge of clk_scan. In test mode the reset synchronizers
are bypassed, so the reset ports act directly.
