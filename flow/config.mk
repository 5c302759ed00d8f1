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

# floorplan
export DIE_WIDTH = 1890
export DIE_HEIGHT = 1910
export CORE_MARGIN = 5
export MACRO_HALO = 10
export TARGET_UTILIZATION = 45
export UTILIZATION_MARGIN = 10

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

# placement
export PLACE_DENSITY = 0.60
