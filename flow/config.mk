export DESIGN_NAME = chinaberry_fhi

# kit
export PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
export TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
export SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export SRAM_NAMES = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export DONT_USE_CELLS = sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
export SITE = unithd
export TAP_CELL_NAME = sky130_fd_sc_hd__tapvpwrvgnd_1
export TIE_CELL = sky130_fd_sc_hd__conb_1
export PADDED_CELLS = sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0

# floorplan: the outline of the macro packing and the channels that the macro pins need
FLOORPLAN ?= wide
ifeq ($(FLOORPLAN),wide)
export DIE_WIDTH = 1990
export DIE_HEIGHT = 2085
export WEST_CHANNEL = 45.0
export COLUMN_CHANNEL = 60.0
export ROW_CHANNEL = 75.0
export DESCRIPTOR_CHANNEL = 70.0
export CHANNEL_BLOCKAGES = 1
else ifeq ($(FLOORPLAN),tight)
export DIE_WIDTH = 1890
export DIE_HEIGHT = 1888
export WEST_CHANNEL = 30.0
export COLUMN_CHANNEL = 40.0
export ROW_CHANNEL = 45.0
export DESCRIPTOR_CHANNEL = 20.0
export CHANNEL_BLOCKAGES = 0
else
export DIE_WIDTH = 1890
export DIE_HEIGHT = 1910
export WEST_CHANNEL = 30.0
export COLUMN_CHANNEL = 40.0
export ROW_CHANNEL = 45.0
export DESCRIPTOR_CHANNEL = 20.0
export CHANNEL_BLOCKAGES = 0
endif
export CORE_MARGIN = 5
export MACRO_HALO = 10
export TARGET_UTILIZATION = 45
export UTILIZATION_MARGIN = 10
export UTILIZATION_FLOOR = 40

# pins and routing
export PIN_LAYER_HORIZONTAL = met3
export PIN_LAYER_VERTICAL = met2
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLOCK_ROUTING_LAYER = met3
export SUPPLY_PIN_LAYER = met5

# scan
export SCAN_CHAINS = 8
export SCAN_ENABLE = scan_en
export SCAN_LOCKUP_CELL = sky130_fd_sc_hd__dlxtn_1
# In shift the clk_eth tree arrives about 1.7 ns before the core tree, which sets the mean arrival that
# the port skew limit of 1.2 ns on scan_in and scan_out counts from. Its flops therefore lie inside chains.
export SCAN_EARLY_TREES = u_occ_eth.u_mode_mux.u_mux

# placement
export PLACE_DENSITY = 0.60

# clock trees: trunks of buffers along the lanes named, from the OCCs at the corner to a tap near the
# sinks, a buffer every step in um. A root with several trunks shares its sinks out to the nearest tap.
# The register clock's trunk has short steps, which bring its registers near the mean arrival of the core
# tree when both run on clk_scan in shift.
export CLOCK_CORNER = 60 18
export CLOCK_PORTS = clk_core clk_eth
export CLOCK_PORT_CELL = sky130_fd_sc_hd__clkbuf_8
export CLOCK_TRUNK_CELL = sky130_fd_sc_hd__clkbuf_16
export CLOCK_MAX_SKEW = 0.3
export CLOCK_MAX_SLEW = 0.19

# Two plans: trunks, the signed-off one, with one tap a clock, and taps, with a second core trunk to the
# line side, registers of the line side kept in the north channel and the large clock gates at their taps.
CLOCK_PLAN ?= trunks
ifeq ($(CLOCK_PLAN),taps)
export CLOCK_TRUNKS = clk_core u_occ_core.u_mode_mux.u_mux {south strip} 1000 \
  clk_core u_occ_core.u_mode_mux.u_mux {west north} 1000 \
  clk_eth u_occ_eth.u_mode_mux.u_mux {west north} 1000 clk_reg u_reg_clock_mux.u_mux.u_mux {south} 150
export CLOCK_TREE_CELLS = sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CLOCK_TAP_GATE_SINKS = 64
export CLOCK_TRUNK_RULE = met3:met4 *2
export PLACE_REGIONS = line {300 1945 1100 2078} {u_rx_fifo.*} hold {1500 40 1900 400} {u_writer.gen_hold*}
else
export CLOCK_TRUNKS = clk_core u_occ_core.u_mode_mux.u_mux {south strip} 600 \
  clk_eth u_occ_eth.u_mode_mux.u_mux {west north} 600 clk_reg u_reg_clock_mux.u_mux.u_mux {south} 100
export CLOCK_TREE_CELLS = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CLOCK_TAP_GATE_SINKS = 0
export CLOCK_TRUNK_RULE =
export PLACE_REGIONS =
endif

# global routing: share of each layer's tracks held back
export ROUTE_ADJUST_MET1 = 0.45
export ROUTE_ADJUST_MET2 = 0.25
export ROUTE_ADJUST_MET3 = 0.10
export ROUTE_ADJUST_MET4 = 0.10
export ANTENNA_MARGIN = 30
export ROUTE_ITERATIONS = 64

# fill
export FILL_CELLS = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8

# timing repair, in ns
export SETUP_MARGIN = 0.0
export HOLD_MARGIN = 0.1
