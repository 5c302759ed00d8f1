# Command lines of the OCC simulation, included by the Makefile.

OCC_DIR ?= build/occ_gate
OCC_TIMEOUT ?= 600
OCC_BENCH = tb/occ_sweep_tb.sv
# the enables at each clock select, watched from inside the bench
OCC_WATCH = checks/occ_enable_watch.sv
OCC_SELECTS = CORE=u_occ_core.u_clock_select.u_gate ETH=u_occ_eth.u_clock_select.u_gate
OCC_SOURCE = $(BUILD)/final/$(DESIGN_NAME).def
OCC_CORNERS = slow fast
OCC_CORNER ?= slow
OCC_CORNER_DIR = $(OCC_DIR)/$(OCC_CORNER)
OCC_STEPS = 128
OCC_EXTRA_SDF =

# Reset arcs are not timed, and the SDF would hold zero for them without this option.
OCC_SDF_OPTIONS = -compute_unused_arcs

# register clock pins observed in each domain, named ahead of the suffix that synthesis adds
OCC_CORE_SINK = u_tx.tx_tvalid
OCC_ETH_SINK = u_rx_fifo.input_valid

# Synchronizer first stages sample asynchronous inputs, so their timing checks may fail. The simulator's
# notifiers are held, so such a sample takes the old or the new value and never an unknown one.
OCC_ASYNC_STAGES = sync_stage1

# corners: cell library, extraction rules and the SDF value taken
occ_libs_slow = $(SLOW_LIB_FILES)
occ_rules_slow = max
occ_value_slow = max
occ_libs_fast = $(FAST_LIB_FILES)
occ_rules_fast = min
occ_value_fast = min

.PHONY: check-occ-gate check-occ-gate-bad check-occ-rtl occ-gate-corner

# each enable of both clock selects seen to change in test mode, never while its clock was high
define occ_watched
	test "$$(grep -c -E '^occ enable: (core|eth) [AB]2 changed [1-9][0-9]* times in test mode$$' $(1))" -eq 4 \
	  || { echo "occ enable: an enable was not seen to change, or the watch did not report"; exit 1; }; \
	grep -q '^occ enable: 0 changes while the clock was high$$' $(1) \
	  || { echo "occ enable: an enable changed while its clock was high"; exit 1; }
endef

check-occ-gate:
	@status=0; \
	for corner in $(OCC_CORNERS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory occ-gate-corner OCC_CORNER=$$corner || { echo "occ gate: $$corner corner failed"; status=1; }; \
	  echo "occ gate: $$corner corner took $$(( $$(date +%s) - start )) s"; \
	done; \
	exit $$status

occ-gate-corner:
	@test -n "$(occ_rules_$(OCC_CORNER))" || { echo "occ gate: no corner $(OCC_CORNER)"; exit 1; }
	@test -f $(OCC_SOURCE) || { echo "occ gate: no layout $(OCC_SOURCE)"; exit 1; }
	rm -rf $(OCC_CORNER_DIR) && mkdir -p $(OCC_CORNER_DIR)

# parasitics, SDF and netlist in one layout session
	env CHECK_DEF=$(OCC_SOURCE) CHECK_CORNER=$(OCC_CORNER) CHECK_RC_RULES=$(RC_RULES).$(occ_rules_$(OCC_CORNER)).calibre \
	  CHECK_LIBS="$(occ_libs_$(OCC_CORNER)) $(SRAM_LIBS)" CHECK_SDC=constraints/environment.sdc CHECK_SDF_OPTIONS="$(OCC_SDF_OPTIONS)" \
	  CHECK_SPEF=$(OCC_CORNER_DIR)/layout.spef CHECK_SDF=$(OCC_CORNER_DIR)/layout.sdf CHECK_NETLIST=$(OCC_CORNER_DIR)/netlist.v \
	  CHECK_SCAN_FIRST=$(OCC_CORNER_DIR)/scan_first.txt \
	  timeout $(OCC_TIMEOUT) laypnr -threads $(THREADS) -exit checks/occ_sdf.tcl > $(OCC_CORNER_DIR)/sdf.log 2>&1 \
	  || { status=$$?; tail -20 $(OCC_CORNER_DIR)/sdf.log; echo "$(OCC_CORNER_DIR)/sdf.log: failed with exit $$status"; exit 1; }
	@grep '^occ sdf:' $(OCC_CORNER_DIR)/sdf.log

# observation points: exactly one register for each name
	@for sink in CORE=$(OCC_CORE_SINK) ETH=$(OCC_ETH_SINK); do \
	  domain=$${sink%%=*}; name=$${sink#*=}; \
	  found=$$(awk -v name="$$name" '{ for (i = 1; i <= NF; i++) if (index($$i, name "$$") == 2) print $$i }' \
	    $(OCC_CORNER_DIR)/netlist.v | sort -u); \
	  test "$$(echo "$$found" | grep -c .)" -eq 1 || { echo "occ gate: no single register $$name in the netlist: $$found" >&2; exit 1; }; \
	  printf '`define OCC_%s_SINK dut.%s .CLK\n' "$$domain" "$$found"; \
	done > $(OCC_CORNER_DIR)/sinks.svh
	@for select in $(OCC_SELECTS); do \
	  domain=$${select%%=*}; name=$${select#*=}; \
	  grep -q -F " \\$$name " $(OCC_CORNER_DIR)/netlist.v || { echo "occ gate: no clock select $$name in the netlist" >&2; exit 1; }; \
	  printf '`define OCC_%s_SELECT occ_sweep_tb.dut.\\%s \n' "$$domain" "$$name"; \
	done >> $(OCC_CORNER_DIR)/sinks.svh
	@cat $(OCC_CORNER_DIR)/sinks.svh

	timeout $(OCC_TIMEOUT) poppy sim --threads $(THREADS) --seed 1 --top occ_sweep_tb +no_notifier \
	  $(foreach sdf,$(OCC_CORNER_DIR)/layout.sdf $(OCC_EXTRA_SDF),-sdf $(occ_value_$(OCC_CORNER)):occ_sweep_tb.dut=$(sdf)) \
	  -tchk_report $(OCC_CORNER_DIR)/violations.txt $(CELL_MODELS) $(SRAM_MODELS) $(OCC_CORNER_DIR)/netlist.v \
	  $(OCC_CORNER_DIR)/sinks.svh $(OCC_BENCH) $(OCC_WATCH) +steps=$(OCC_STEPS) > $(OCC_CORNER_DIR)/simulation.log 2>&1 \
	  || { status=$$?; grep -v -E 'warning|^\[sdf\]' $(OCC_CORNER_DIR)/simulation.log | tail -30; echo "$(OCC_CORNER_DIR)/simulation.log: failed with exit $$status"; exit 1; }

	@grep -E '^(occ sweep:|occ enable:|BENCH FAIL)' $(OCC_CORNER_DIR)/simulation.log || true
	@$(call occ_watched,$(OCC_CORNER_DIR)/simulation.log)

# every cell, arc and wire of the SDF annotated
	@summary=$$(grep -F '[sdf] $(OCC_CORNER_DIR)/layout.sdf ' $(OCC_CORNER_DIR)/simulation.log); \
	for expected in 'cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\)' 'IOPATH ([0-9]+) \(\1 applied\)' \
	    'TIMINGCHECK ([0-9]+) \(\1 applied\)' 'INTERCONNECT/PORT [0-9]+ \([0-9]+ applied, 0 unresolved\)' 'parse errors 0;'; do \
	  echo "$$summary" | grep -q -E "$$expected" || { echo "$$summary"; echo "occ gate: the SDF was not annotated whole"; exit 1; }; \
	done; \
	echo "$$summary" | sed -E 's/.*cells ([0-9]+)\/.*IOPATH ([0-9]+) \(.*INTERCONNECT\/PORT [0-9]+ \(([0-9]+) applied.*TIMINGCHECK ([0-9]+) \(.*/occ gate: SDF annotated: \1 cells, \2 paths, \3 wires, \4 timing checks/'

# Timing checks from the first shift on: only the synchronizer first stages may fail, and the first register
# of each scan chain. The bench changes scan_in with the port's rising edge of clk_scan, where the tester
# holds it until 1.0 ns after the mean clock arrival, so the chain's first register sees its scan input
# change just ahead of its own clock edge whenever the input path is about as long as the insertion.
	@start=$$(sed -n 's/^occ sweep: shift and capture from \([0-9]*\) ps$$/\1/p' $(OCC_CORNER_DIR)/simulation.log); \
	test -n "$$start" -a -f $(OCC_CORNER_DIR)/violations.txt -a -s $(OCC_CORNER_DIR)/scan_first.txt \
	  || { echo "occ gate: no timing check report, no start of the sweep or no first registers of the chains"; exit 1; }; \
	awk -F '\t' -v start=$$start 'NR > 1 && $$1 >= start' $(OCC_CORNER_DIR)/violations.txt > $(OCC_CORNER_DIR)/violations_judged.txt; \
	awk -F '\t' 'NR == FNR { first["occ_sweep_tb.dut." $$1] = 1; next } $$2 !~ /$(OCC_ASYNC_STAGES)/ && !($$2 in first)' \
	  $(OCC_CORNER_DIR)/scan_first.txt $(OCC_CORNER_DIR)/violations_judged.txt > $(OCC_CORNER_DIR)/violations_other.txt; \
	echo "occ gate: $$(awk -F '\t' 'NR == FNR { first["occ_sweep_tb.dut." $$1] = 1; next } $$2 in first' \
	  $(OCC_CORNER_DIR)/scan_first.txt $(OCC_CORNER_DIR)/violations_judged.txt | wc -l) timing check violations at the first registers of the chains"; \
	if [ -s $(OCC_CORNER_DIR)/violations_other.txt ]; then head -10 $(OCC_CORNER_DIR)/violations_other.txt; \
	  echo "occ gate: $$(wc -l < $(OCC_CORNER_DIR)/violations_other.txt) timing check violations outside the synchronizer first stages"; exit 1; fi; \
	echo "occ gate: $$(wc -l < $(OCC_CORNER_DIR)/violations_judged.txt) timing check violations in shift and capture, all at synchronizer first stages or first registers of chains"

	@if grep -q '^BENCH FAIL' $(OCC_CORNER_DIR)/simulation.log; then echo "occ gate: failed at the $(OCC_CORNER) corner"; exit 1; fi
	@grep -q '^BENCH PASS$$' $(OCC_CORNER_DIR)/simulation.log || { tail -20 $(OCC_CORNER_DIR)/simulation.log; echo "occ gate: no pass line"; exit 1; }
	@echo "occ gate: passed at the $(OCC_CORNER) corner"

# the core clock select's fast enable 8 ns late, so that it changes inside a high phase and clips the pulses
check-occ-gate-bad:
	@mkdir -p $(OCC_DIR)
	@if $(MAKE) --no-print-directory occ-gate-corner OCC_CORNER=slow OCC_CORNER_DIR=$(OCC_DIR)/bad \
	    OCC_EXTRA_SDF=$(CHECK_CASES)/occ_late_enable.sdf > $(OCC_DIR)/bad.log 2>&1; then \
	  echo "the OCC simulation passed a late fast enable"; exit 1; fi
	@grep -E '^BENCH FAIL' $(OCC_DIR)/bad.log | head -4
	@grep -q '^BENCH FAIL .*: clk_core pulse high for ' $(OCC_DIR)/bad.log || { tail -20 $(OCC_DIR)/bad.log; echo "the OCC simulation failed, but not on a clipped pulse"; exit 1; }
	@grep -q '^BENCH FAIL .*occ enable: core B2 changed to [01] while its clock was 1' $(OCC_DIR)/bad.log || { echo "the enable watch missed the late fast enable"; exit 1; }
	@if grep -E '^BENCH FAIL .*(clk_eth (pulse|low)|clk_eth sink|occ enable: (eth|core A2))' $(OCC_DIR)/bad.log; then echo "the OCC simulation failed the Ethernet OCC or the scan side too"; exit 1; fi
	@echo "the OCC simulation rejected the clipped clk_core pulse and the enable watch the late fast enable, as they should"

# RTL: four states in the simulator, and Verilator as sign-off builds a bench, from all-ones and random starts
OCC_RTL_DIR = $(OCC_DIR)/rtl
OCC_RTL_RUNS = +test=core +test=eth

check-occ-rtl:
	rm -rf $(OCC_RTL_DIR) && mkdir -p $(OCC_RTL_DIR)
	timeout $(OCC_TIMEOUT) poppy sim -DFUNCTIONAL -DUNIT_DELAY= --threads $(THREADS) --seed 1 --top occ_sweep_tb \
	  $(CELL_MODELS) $(SRAM_MODELS) $(RTL_FILES) $(OCC_BENCH) $(OCC_WATCH) > $(OCC_RTL_DIR)/simulation.log 2>&1 \
	  || { status=$$?; tail -30 $(OCC_RTL_DIR)/simulation.log; echo "$(OCC_RTL_DIR)/simulation.log: failed with exit $$status"; exit 1; }
	@grep -E '^occ (sweep|enable):' $(OCC_RTL_DIR)/simulation.log
	@$(call occ_watched,$(OCC_RTL_DIR)/simulation.log)
	@if grep -E '^BENCH FAIL' $(OCC_RTL_DIR)/simulation.log; then exit 1; fi
	@grep -q '^BENCH PASS$$' $(OCC_RTL_DIR)/simulation.log || { tail -20 $(OCC_RTL_DIR)/simulation.log; echo "occ rtl: no pass line"; exit 1; }
	timeout $(OCC_TIMEOUT) verilator --binary --timing -j $(THREADS) -Wno-fatal --x-initial unique --x-assign unique \
	  -DFUNCTIONAL -DUNIT_DELAY= --top-module occ_sweep_tb --Mdir $(OCC_RTL_DIR)/verilator \
	  $(CELL_MODELS) $(SRAM_MODELS) $(RTL_FILES) $(OCC_BENCH) > $(OCC_RTL_DIR)/verilator.log 2>&1 \
	  || { status=$$?; grep -A3 '%Error' $(OCC_RTL_DIR)/verilator.log | head -30; echo "$(OCC_RTL_DIR)/verilator.log: failed with exit $$status"; exit 1; }
	@for run in $(OCC_RTL_RUNS); do \
	  for start in 0 1 2; do \
	    log=$(OCC_RTL_DIR)/verilator_$${run#+test=}_$$start.log; \
	    timeout $(OCC_TIMEOUT) $(OCC_RTL_DIR)/verilator/Vocc_sweep_tb $$run +period_ns=12.207 +verilator+rand+reset+$$start \
	      +verilator+seed+$$(( start + 1 )) > $$log 2>&1 || { tail -20 $$log; echo "$$log: failed"; exit 1; }; \
	    if grep -E '^BENCH FAIL' $$log; then exit 1; fi; \
	    test "$$(grep -v -E '^- ' $$log | tail -1)" = "BENCH PASS" || { tail -20 $$log; echo "$$log: the last line is not BENCH PASS"; exit 1; }; \
	    echo "occ rtl: Verilator $$run from start $$start: BENCH PASS"; \
	  done; \
	done
	@echo "occ rtl: passed"

# entry into test mode with the fast clock stopped: parked low, no edge but the shift's may leave the OCC;
# parked high, the bad case, the fall of scan_en passes one, which is why the test protocol stops it low
OCC_PARK_FILES = rtl/cell_sync.sv rtl/cell_clock_latch.sv rtl/cell_clock_select.sv rtl/occ.sv checks/occ_park_tb.sv

.PHONY: check-occ-park
check-occ-park:
	@mkdir -p $(OCC_DIR)/park
	@for park in low high; do \
	  timeout $(OCC_TIMEOUT) poppy sim --threads $(THREADS) --seed 1 --top occ_park_tb \
	    $(CELL_MODELS) $(OCC_PARK_FILES) +park=$$park > $(OCC_DIR)/park/$$park.log 2>&1 \
	    || { tail -10 $(OCC_DIR)/park/$$park.log; echo "occ park: the $$park run failed to run"; exit 1; }; \
	  grep '^occ park:' $(OCC_DIR)/park/$$park.log || { echo "occ park: the $$park run gave no figures"; exit 1; }; \
	done
	@grep -q '^BENCH PASS$$' $(OCC_DIR)/park/low.log && ! grep -q 'BENCH FAIL' $(OCC_DIR)/park/low.log \
	  || { echo "occ park: an edge left the OCC with the fast clock parked low"; exit 1; }
	@grep -q '^BENCH FAIL: 1 edges besides the clk_scan pulses$$' $(OCC_DIR)/park/high.log \
	  || { echo "occ park: the run with the fast clock parked high did not show the stray edge"; exit 1; }
	@echo "occ park: parked low passes, and parked high passes one stray edge, as the protocol expects"

# the module bench of the OCC, in the simulator, for the core and the Ethernet clock
OCC_MODULE_FILES = rtl/cell_sync.sv rtl/cell_clock_latch.sv rtl/cell_clock_select.sv rtl/occ.sv tb/occ_tb.sv

.PHONY: check-occ-module
check-occ-module:
	@mkdir -p $(OCC_DIR)/module
	@status=0; \
	for test in core eth; do \
	  timeout $(OCC_TIMEOUT) poppy sim --threads $(THREADS) --seed 1 --top occ_tb \
	    $(CELL_MODELS) $(OCC_MODULE_FILES) +test=$$test > $(OCC_DIR)/module/$$test.log 2>&1 || status=1; \
	  if grep -q '^BENCH PASS$$' $(OCC_DIR)/module/$$test.log && ! grep -q 'BENCH FAIL' $(OCC_DIR)/module/$$test.log; then \
	    echo "occ module: +test=$$test passed"; \
	  else \
	    tail -10 $(OCC_DIR)/module/$$test.log; echo "occ module: +test=$$test failed"; status=1; \
	  fi; \
	done; \
	exit $$status
