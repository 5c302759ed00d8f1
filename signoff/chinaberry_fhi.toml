include = "signoff/chinaberry_fhi.limits.toml"
design = "design.json"

[vars]
build = "build/flow"
layout = "$build/final/chinaberry_fhi"

[files]
synth = "$build/synth/chinaberry_fhi.v"
def = "$layout.def"
gds = "$layout.gds"

# release 2.0's final layout, rebuilt from its commit by make start
[frozen]
start = "build/release_2_0/chinaberry_fhi.def"
reason = "a new layout of release 2.0's RTL that a top level wired to release 2.0 takes unchanged"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# The kit's SRAM abstracts carry no antenna gate area, so their input pins count as no gate: a net into
# macro pins alone is never judged, and one that also reaches a cell is judged as if the macros had no
# gates. The flow's run-time copies give each input pin 0.06 um2, and the antenna check reads the same
# copies as the flow's repair. Each such pin reaches the D input of the macro's input flop, an nfet of
# 1 um and a pfet of 3 um at 0.15 um in the kit's netlist of the macro, so 0.6 um2 of gate.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# the board
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# the tester, in shift
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [1.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.macro_pin]]
name = [
  "u_buffer.u_bank*_slice*.u_macro/addr0",
  "u_buffer.u_bank*_slice*.u_macro/addr1",
  "u_buffer.u_bank*_slice*.u_macro/wmask0",
  "u_descriptors.u_ram.u_macro/addr0",
  "u_descriptors.u_ram.u_macro/addr1",
  "u_descriptors.u_ram.u_macro/wmask0",
]
reason = "the SRAM views ask 0.04 ns of slew on address and mask pins, which no cell of the kit drives; the SDC's 1.5 ns limit holds there"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next; they hold the data for the later tree in shift"

[[allow]]
what = "latch"
names = ["u_occ_core.u_enable_latch.u_latch", "u_occ_eth.u_enable_latch.u_latch"]
reason = "the enable latch of each OCC's clock select, open while the raw fast clock is low, so that the enable changes only in the low phase and every pulse is whole"

# crossings in functional mode
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.write_gray", "u_rx_fifo.read_gray"]
reason = "FIFO pointers in Gray code, one bit changing at a time, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_frontend.req_level", "u_reg_file.core_ack_level"]
reason = "request and acknowledge levels of the four-phase register handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_core.u_sync.sync_stage2", "u_reset_eth.u_sync.sync_stage2", "u_rx_fifo.read_side_clear"]
reason = "reset levels that tell one domain of another's reset (core_ready, eth_in_reset and read_side_clear)"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.gen_word[*].word_bits"]
reason = "FIFO words, read only behind the synchronized write pointer and stable while it shows them"

[[crossing]]
scheme = "qualified"
from = ["u_reg_frontend.held_addr", "u_reg_frontend.held_wdata", "u_reg_frontend.held_write"]
reason = "address, data and write flag held stable while the request level is high"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.core_rdata"]
reason = "read data held stable while the acknowledge level is high"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_eth_n", "rst_reg_n"]
reason = "each reset is released through a two-stage reset synchronizer in its own domain"

# crossings in shift mode
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_eth_n", "rst_reg_n", "rx_tdata", "rx_tkeep", "rx_tlast", "rx_tvalid", "tx_tready", "sym_time", "reg_req", "reg_write", "reg_addr", "reg_wdata"]
reason = "shift leaves scan_en free so that its paths are timed, but the tester holds it at 1 across every shift edge, so each scan flop takes its scan input and these inputs reach no scan flop that captures; in test mode the resets drive the clears directly and change only while the clocks are stopped"

[[crossing]]
scheme = "static"
modes = ["shift"]
from = ["test_occ_sel"]
reason = "read only by the OCCs' pulse counters on the raw fast clocks, which the synchronized scan_en holds at 0 while scan_en is 1; test_occ_sel changes only then, and is read on the third or fourth fast edge after scan_en falls"

# crossings in capture mode
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_core_n", "rst_eth_n", "rst_reg_n"]
reason = "in test mode the reset ports bypass the synchronizers and drive the clears; the tester changes them only while the clocks are stopped"

[[crossing]]
scheme = "static"
modes = ["capture"]
from = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "test_occ_sel"]
reason = "held by the tester through a capture: the register port is idle in test, and test_occ_sel changes only while scan_en is 1, when each OCC holds its pulse counter at 0, and is read on the third or fourth fast edge after scan_en falls"

# the bounds-write refusal and its flags, and the closing edge of the macro port clocks, each broken on
# purpose: each must fail the bench
[[fault]]
name = "refusal_dropped"
patch = "tests/cases/faults/refusal_dropped.patch"
fails = "bench"

[[fault]]
name = "flag_never_set"
patch = "tests/cases/faults/flag_never_set.patch"
fails = "bench"

[[fault]]
name = "flag_never_cleared"
patch = "tests/cases/faults/flag_never_cleared.patch"
fails = "bench"

[[fault]]
name = "closing_edge_dropped"
patch = "tests/cases/faults/closing_edge_dropped.patch"
fails = "bench"
