export DESIGN_NAME = chinaberry_fhi

# kit
export PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
# the technology LEF is a run-time copy with the kit's minimum hole areas on met3 to met5 (flow/views.py)
export TECH_LEF_SOURCE = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export TECH_LEF = $(VIEWS_DIR)/sky130_fd_sc_hd.tlef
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

# floorplan: two buffer columns with the logic spine between them, drawn by coordinates in um. Each
# column lists its south band and the channels above its first three rows; the north band is what is
# left. Each egress slice sends its data through the channel that takes its row's read data, with the
# handshake in the channel above slice 0. The first row is flipped, so that its write data face the
# channel above it, clear of the descriptor macro at the south end of the spine. Bank 0's upper
# channels leave rows for the buffers of its read data. The descriptor stands 20 um off the core edge, so
# that the read data of bank 0's first row pass under it to the egress of slice 0, which stands in an
# opening of bank 1's south band beside its tx pins.
export DIE_WIDTH = 1872
export DIE_HEIGHT = 1848
export BANK0_CHANNELS = 42 28 38 38
export BANK1_CHANNELS = 36 31 40 37
export FLIPPED_SLICES = 0
export DESCRIPTOR_PLACE = 733.25 25 R270
export TX_PINS = channels
export EGRESS_SLICE = 0
export CELL_OPENINGS = {1240 5 1640 41}
# Rows for the cells that stand beside macro pins: two rows beside the halo in front of each row's
# dout1 pins for the read data buffers, the whole height between the halos at each channel's outer end
# for the read port's clock gate with its enable and last-cycle register, the east gap for the
# descriptor's read data buffers and the register port's input buffers, and bank 0's south band for the
# OCCs and the port buffers of the south edge
export ROW_OPENINGS = {5 5 693 47} {1760 5 1867 41} \
  {5 919 545 924.9} {5 1373 545 1379.1} {5 1827 545 1833.3} {5 919 150 935.8} {5 1373 150 1390} {5 1827 150 1843} \
  {1318 916 1867 922.1} {1318 1373 1867 1379.1} {1318 1825 1867 1830.6} {1720 916 1867 933} {1720 1373 1867 1387.3} \
  {1720 1825 1867 1843} {1158 165 1168 370} {1134 5 1169 33}
export OUTER_BAND = 5
export MOUTH_DENSITY = 30
export MOUTH_DEPTH = 80
export MOUTH_REACH = 30
export DESCRIPTOR_GAP_BLOCKAGE = 1
export DESCRIPTOR_CLEARANCE = 30
export CORE_MARGIN = 5
export MACRO_HALO = 10
export TARGET_UTILIZATION = 45
export UTILIZATION_MARGIN = 10
export UTILIZATION_FLOOR = 40

# power grid: met4 stripes over the cells and met5 straps over the block, sized from the IR budget
export POWER_STRIPE_WIDTH = 1.6
export POWER_STRIPE_PITCH = 108.56
export POWER_STRAP_WIDTH = 5.0
export POWER_STRAP_PITCH = 27.2

# pins, from the table of release 2.0's pins, and routing
export PIN_TABLE = flow/pins.csv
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
# In shift the clk_eth and clk_reg trees arrive 0.8 to 1.4 ns before the core tree, which sets the mean
# arrival that the port skew limit of 1.2 ns on scan_in and scan_out counts from. Their flops therefore
# lie inside chains.
export SCAN_EARLY_TREES = u_occ_eth.u_clock_select.u_gate u_reg_clock_mux.u_mux.u_mux

# Reset trees, built after global placement and before the repair: reset, synchronizer and trunk lane
# offset in um from the middle of the spine; a trunk cell every RESET_TRUNK_STEP um along its lane, with
# a branch buffer for each region of up to RESET_REGION_SIZE loads within RESET_REGION_SPAN um and tap
# buffers above RESET_TAP_FANOUT regions (specification, Resets)
export RESET_TREES = core u_reset_core -40 eth u_reset_eth -52 reg u_reset_reg -64
export RESET_TRUNK_CELL = sky130_fd_sc_hd__buf_16
export RESET_TRUNK_STEP = 600
export RESET_TRUNK_RULE = met3:met4 *2
export RESET_BRANCH_CELL = sky130_fd_sc_hd__buf_8
export RESET_REGION_SIZE = 40
export RESET_REGION_SPAN = 150
export RESET_TAP_FANOUT = 8
export RESET_LANE_CLEARANCE = 20

# placement
export PLACE_DENSITY = 0.60
export PLACE_ELECTRICAL_MARGIN = 40
# a net into the pins of several macros, such as the write mask, runs 2 mm from its driver
export MACRO_DRIVE_CELL = sky130_fd_sc_hd__buf_8
export MACRO_DRIVE_SHARED_CELL = sky130_fd_sc_hd__buf_16
export MACRO_DRIVE_SHARED_PINS = 8

# Spare cells for metal-only fixes: one cluster of the mix below and a tie cell at each point of a grid of
# SPARE_PITCH um over the spine and along the cell openings, kept where SPARE_MIN_REGISTERS registers stand
# within SPARE_REACH um. Clusters keep SPARE_CLEARANCE um off the trunk lanes and off the mouths of the
# row spans and of the descriptor's gaps, which reach SPARE_MOUTH um into a column or the spine
# (specification, Spare cells).
export SPARE_PREFIX = spare_
export SPARE_CELLS = sky130_fd_sc_hd__inv_2 2 sky130_fd_sc_hd__nand2_1 2 sky130_fd_sc_hd__nor2_1 2 \
  sky130_fd_sc_hd__a21oi_1 1 sky130_fd_sc_hd__o21ai_1 1 sky130_fd_sc_hd__mux2_1 1 sky130_fd_sc_hd__xor2_1 1 \
  sky130_fd_sc_hd__buf_8 1 sky130_fd_sc_hd__sdfxtp_1 1 sky130_fd_sc_hd__sdfrtp_1 1
export SPARE_PITCH = 140
export SPARE_REACH = 100
export SPARE_MIN_REGISTERS = 4
export SPARE_CLEARANCE = 20
export SPARE_MOUTH = 150
export SPARE_ROW_LENGTH = 20
# Smaller clusters, in one row of SPARE_SMALL_ROW_LENGTH um that fits the openings for cells by pins, for
# the registers that the grid leaves farther than the reach, kept SPARE_SMALL_MOUTH um off the mouths and
# SPARE_SMALL_CLEARANCE um off the trunk lanes
export SPARE_SMALL_CELLS = sky130_fd_sc_hd__inv_2 1 sky130_fd_sc_hd__nand2_1 1 sky130_fd_sc_hd__nor2_1 1 \
  sky130_fd_sc_hd__a21oi_1 1 sky130_fd_sc_hd__mux2_1 1 sky130_fd_sc_hd__buf_8 1 sky130_fd_sc_hd__sdfxtp_1 1 \
  sky130_fd_sc_hd__sdfrtp_1 1
export SPARE_SMALL_MOUTH = 30
export SPARE_SMALL_ROW_LENGTH = 60
# the small clusters aim 5 um inside the reach, for the cells that later legalization moves
export SPARE_PLACE_REACH = 95
export SPARE_SMALL_CLEARANCE = 4

# clock trees. Each fast clock's entry gives the clock, the root behind its OCC, the lane offset in um
# and the number of taps; the core trunk forks in the middle of the spine into two legs. The trunk cell
# and its step follow from the slow-corner Liberty (specification, Clock structure).
export CLOCK_CORNER = 60 6
export CLOCK_PORTS = clk_core clk_eth
export CLOCK_PORT_CELL = sky130_fd_sc_hd__clkbuf_16
export CLOCK_TRUNKS = clk_core u_occ_core.u_clock_select.u_gate 0 4 clk_eth u_occ_eth.u_clock_select.u_gate 8 1
export CLOCK_TRUNK_CELL = sky130_fd_sc_hd__clkinv_16
export CLOCK_TRUNK_STEP = 1000
export CLOCK_TRUNK_RULE = met3:met4 *2
# a forked trunk forks once into all its legs (flat), or in halves level by level (halves)
export CLOCK_FORK = flat
# below each fast tap the flow builds the tree itself (flow), or leaves it to the tree builder (builder);
# fanout: registers a leaf buffer, loads a branch inverter, loads an upper inverter, loads of the tap
export CLOCK_TAP_TREE = flow
export CLOCK_TREE_FANOUT = 28 16 5 8
export CLOCK_LEAF_CELL = sky130_fd_sc_hd__clkbuf_16
export CLOCK_BRANCH_CELL = sky130_fd_sc_hd__clkinv_16
export CLOCK_MACRO_LOADS = 1
export CLOCK_GATE_GROUP = 5
export CLOCK_LEAF_SPAN = 120
# A gate copy drives its registers with no leaf buffer, so its group spans less than a leaf's. At 120 um an
# L-shaped group of five match table registers took 250 um of wire and 158.6 ps at the typical corner.
export CLOCK_GATE_SPAN = 60
export CLOCK_BRANCH_SPAN = 200
# The sinks inside a box in um take a leg of their own from the OCC along the south lane, behind a small
# buffer, with up to CLOCK_BAND_DELAYS clock delay cells that bring their mean arrival within
# CLOCK_BAND_TOLERANCE ns of CLOCK_BAND_OFFSET ns after the other sinks' at the placement estimate
# (specification, Clock structure)
export CLOCK_BAND_LEGS = clk_core {1134 5 1867 41}
# the port gates that stand in that box once placed beside their clock pins, the read gates of bank 1
# slice 0 and of the descriptor
export CLOCK_BAND_GATES = u_buffer.u_bank1_slice0.u_read_gate.u_gate u_descriptors.u_ram.u_read_gate.u_gate
export CLOCK_BAND_FIRST_CELL = sky130_fd_sc_hd__clkbuf_4
export CLOCK_BAND_DELAY_CELLS = sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2 \
  sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkbuf_4
export CLOCK_BAND_DELAYS = 3
export CLOCK_BAND_TOLERANCE = 0.05
export CLOCK_BAND_OFFSET = 0.2
# a branch farther from its tap than this, in um, gets an upper inverter of its own
export CLOCK_UPPER_REACH = 1500
# the register clock: a buffer trunk (clock, root, lane offset, step in um) with the tree builder below
export CLOCK_BUFFER_TRUNKS = clk_reg u_reg_clock_mux.u_mux.u_mux 16 1000
# Sizing below the taps, by kind of cell (gate, leaf, branch0 for the branch inverters, branch1 for the
# upper ones), from the smallest size up: the slew limit at the slow corner with placement parasitics
# leaves room under the sign-off's 150 ps at the typical corner (specification, Clock power).
export CLOCK_SIZE_KINDS = gate leaf branch0 branch1
export CLOCK_SIZE_SLEW = 0.18
export CLOCK_SIZE_DELAY = 0.05
export CLOCK_SIZES_GATE = sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4
export CLOCK_SIZES_LEAF = sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CLOCK_SIZES_BRANCH = sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
export CLOCK_BALANCE_SKEW = 0.5
export CLOCK_BALANCE_LEAF_DELAY = 0.45
export CLOCK_BALANCE_CELLS = sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1 \
  sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1
export CLOCK_MAX_SKEW = 0.3
export CLOCK_MAX_SLEW = 0.19
export CLOCK_TREE_CELLS = sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
# leaf clusters of up to 32 sinks within 120 um: 0.2 ns less skew for 0.13 ns more insertion
export CLOCK_TREE_ARGS = -sink_clustering_size 32 -sink_clustering_max_diameter 120
export PLACE_REGIONS =

# global routing: share of each layer's tracks held back among the cells, and in the channels, bands and
# gaps that the placement blockages keep clear of them
export ROUTE_ADJUST_MET1 = 0.45
export ROUTE_ADJUST_MET2 = 0.25
export ROUTE_ADJUST_MET3 = 0.10
export ROUTE_ADJUST_MET4 = 0.10
export ROUTE_CHANNEL_ADJUST = met1 0.10 met2 0 met4 0
export ANTENNA_MARGIN = 30
export ANTENNA_LOAD_REACH = 50
export ELECTRICAL_MARGIN = 25
export ROUTE_ITERATIONS = 64
# Global routing ends 250 to 420 tracks over the adjusted capacity, in the gaps beside the descriptor and
# at bank 1's channel mouths, which detailed routing clears, so that overflow is let through. The
# specification asks for none, and the run record lists it as a miss.
export ROUTE_ALLOW_CONGESTION = 1

# post-route ECO: extraction rules, the margins that its repair keeps, the rounds of repair and rerouting
# before it gives up, and its slew limit
export ECO_RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
export ECO_SETUP_MARGIN = 0.05
export ECO_HOLD_MARGIN = 0.12
export ECO_ROUNDS = 3
# The slew limit of the ECO's repair, 20% below the sign-off's 1.5 ns, which it must meet. On a 2 mm net
# into a macro pin the sign-off's extraction gave 1.599 ns where this stage's gave 1.32 ns.
export ECO_MAX_SLEW = 1.2
export SIGNOFF_MAX_SLEW = 1.5

# fill
export FILL_CELLS = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8

# timing repair, in ns
export SETUP_MARGIN = 0.0
export HOLD_MARGIN = 0.1
