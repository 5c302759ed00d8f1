# Command lines of the capture check at the SRAM macro ports, included by the Makefile.

CAPTURE_DIR ?= build/capture
CAPTURE_TIMEOUT ?= 600
CAPTURE_SOURCE ?= $(BUILD)/final/$(DESIGN_NAME).def
CAPTURE_BENCH = checks/capture_macros_tb.sv
CAPTURE_CORNERS = slow fast
CAPTURE_CORNER ?= slow
CAPTURE_CORNER_DIR = $(CAPTURE_DIR)/$(CAPTURE_CORNER)

# corners: cell library, extraction rules and the SDF value taken, as in the OCC simulation
capture_libs_slow = $(SLOW_LIB_FILES)
capture_rules_slow = max
capture_value_slow = max
capture_libs_fast = $(FAST_LIB_FILES)
capture_rules_fast = min
capture_value_fast = min

# Reset arcs are not timed, and the SDF would hold zero for them without this option.
CAPTURE_SDF_OPTIONS = -compute_unused_arcs

# The scan_en synchronizer of each OCC samples scan_en at an arbitrary phase, so only its first stage may
# fail a timing check.
CAPTURE_ASYNC_STAGES = sync_stage1

# the bad load: bank 0's write opened by the last shift edge with write_last of slice 0 loaded 0
CAPTURE_BAD_FAULTS = \
  'open: u_buffer.u_bank0_slice0 clk0: the access opened by the last shift edge is left open at capture pulse 1' \
  'open: u_buffer.u_bank0_slice0 clk1 clocked at capture pulse 1 while the access of clk0 is open' \
  'open: u_buffer.u_bank0_slice0 clk0: the access opened by the last shift edge is left open at capture pulse 2'

.PHONY: check-capture-macros check-capture-macros-bad capture-macros-corner capture-macros-layout \
  capture-macros-rule capture-macros-bad-case

check-capture-macros:
	@status=0; \
	for corner in $(CAPTURE_CORNERS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory capture-macros-corner CAPTURE_CORNER=$$corner || { echo "capture macros: $$corner corner failed"; status=1; }; \
	  echo "capture macros: $$corner corner took $$(( $$(date +%s) - start )) s"; \
	done; \
	exit $$status

check-capture-macros-bad:
	@status=0; \
	for corner in $(CAPTURE_CORNERS); do \
	  { $(MAKE) --no-print-directory capture-macros-layout CAPTURE_CORNER=$$corner \
	    && $(MAKE) --no-print-directory capture-macros-bad-case CAPTURE_CORNER=$$corner; } || status=1; \
	done; \
	exit $$status

capture-macros-corner:
	@$(MAKE) --no-print-directory capture-macros-layout
	@status=0; \
	$(MAKE) --no-print-directory capture-macros-rule || status=1; \
	$(MAKE) --no-print-directory capture-macros-bad-case || status=1; \
	exit $$status

# parasitics, SDF and netlist in one layout session, then the scan loads traced on the netlist's chains
capture-macros-layout:
	@test -n "$(capture_rules_$(CAPTURE_CORNER))" || { echo "capture macros: no corner $(CAPTURE_CORNER)"; exit 1; }
	@test -f $(CAPTURE_SOURCE) || { echo "capture macros: no layout $(CAPTURE_SOURCE)"; exit 1; }
	rm -rf $(CAPTURE_CORNER_DIR) && mkdir -p $(CAPTURE_CORNER_DIR)
	env CHECK_DEF=$(CAPTURE_SOURCE) CHECK_CORNER=$(CAPTURE_CORNER) CHECK_RC_RULES=$(RC_RULES).$(capture_rules_$(CAPTURE_CORNER)).calibre \
	  CHECK_LIBS="$(capture_libs_$(CAPTURE_CORNER)) $(SRAM_LIBS)" CHECK_SDC=constraints/environment.sdc \
	  CHECK_SDF_OPTIONS="$(CAPTURE_SDF_OPTIONS)" CHECK_SPEF=$(CAPTURE_CORNER_DIR)/layout.spef \
	  CHECK_SDF=$(CAPTURE_CORNER_DIR)/layout.sdf CHECK_NETLIST=$(CAPTURE_CORNER_DIR)/netlist.v \
	  CHECK_SCAN_FIRST=$(CAPTURE_CORNER_DIR)/scan_first.txt \
	  timeout $(CAPTURE_TIMEOUT) laypnr -threads $(THREADS) -exit checks/occ_sdf.tcl > $(CAPTURE_CORNER_DIR)/sdf.log 2>&1 \
	  || { status=$$?; tail -20 $(CAPTURE_CORNER_DIR)/sdf.log; echo "$(CAPTURE_CORNER_DIR)/sdf.log: failed with exit $$status"; exit 1; }
	@grep '^occ sdf:' $(CAPTURE_CORNER_DIR)/sdf.log
	python3 checks/capture_pattern.py --netlist $(CAPTURE_CORNER_DIR)/netlist.v --top $(DESIGN_NAME) --chains $(SCAN_CHAINS) \
	  --output $(CAPTURE_CORNER_DIR) > $(CAPTURE_CORNER_DIR)/patterns.txt \
	  || { cat $(CAPTURE_CORNER_DIR)/patterns.txt; echo "capture macros: no scan loads for the $(CAPTURE_CORNER) corner"; exit 1; }
	@cat $(CAPTURE_CORNER_DIR)/patterns.txt

# one run of patterns, rule or bad, with its exit code kept in a file; the caller judges it
define capture_simulate
	@test -s $(CAPTURE_CORNER_DIR)/layout.sdf -a -s $(CAPTURE_CORNER_DIR)/$(1).f \
	  || { echo "capture macros: no SDF or scan loads in $(CAPTURE_CORNER_DIR)"; exit 1; }
	timeout $(CAPTURE_TIMEOUT) poppy sim --threads $(THREADS) --seed 1 --top capture_macros_tb +no_notifier \
	  -sdf $(capture_value_$(CAPTURE_CORNER)):capture_macros_tb.dut=$(CAPTURE_CORNER_DIR)/layout.sdf \
	  -tchk_report $(CAPTURE_CORNER_DIR)/$(1)_violations.txt $(CELL_MODELS) $(SRAM_MODELS) \
	  $(CAPTURE_CORNER_DIR)/netlist.v $(CAPTURE_BENCH) -f $(CAPTURE_CORNER_DIR)/$(1).f \
	  > $(CAPTURE_CORNER_DIR)/$(1).log 2>&1; echo $$? > $(CAPTURE_CORNER_DIR)/$(1).status
	@summary=$$(grep -F '[sdf] $(CAPTURE_CORNER_DIR)/layout.sdf ' $(CAPTURE_CORNER_DIR)/$(1).log); \
	for expected in 'cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\)' 'IOPATH ([0-9]+) \(\1 applied\)' \
	    'TIMINGCHECK ([0-9]+) \(\1 applied\)' 'INTERCONNECT/PORT [0-9]+ \([0-9]+ applied, 0 unresolved\)' \
	    'parse errors 0;' 'macro shells: 9/9 matched'; do \
	  echo "$$summary" | grep -q -E "$$expected" || { grep -v -E 'warning|Reading|Writing' $(CAPTURE_CORNER_DIR)/$(1).log | tail -20; \
	    echo "capture macros: the SDF was not annotated whole in the $(1) run at the $(CAPTURE_CORNER) corner"; exit 1; }; \
	done
	@grep -E '^(capture macros:|BENCH)' $(CAPTURE_CORNER_DIR)/$(1).log || true
endef

# the rule-following loads: every check passes and no timing check fails from the first shift on
capture-macros-rule:
	$(call capture_simulate,rule)
	@status=$$(cat $(CAPTURE_CORNER_DIR)/rule.status); \
	if [ "$$status" != 0 ] || grep -q '^BENCH FAIL' $(CAPTURE_CORNER_DIR)/rule.log || ! grep -q '^BENCH PASS$$' $(CAPTURE_CORNER_DIR)/rule.log; then \
	  grep -v -E 'warning|Reading|Writing|^\[sdf\]' $(CAPTURE_CORNER_DIR)/rule.log | tail -20; \
	  echo "capture macros: the rule-following loads failed at the $(CAPTURE_CORNER) corner (exit $$status)"; exit 1; \
	fi
	@start=$$(sed -n 's/^capture macros: shift and capture from \([0-9]*\) ps$$/\1/p' $(CAPTURE_CORNER_DIR)/rule.log); \
	test -n "$$start" -a -f $(CAPTURE_CORNER_DIR)/rule_violations.txt || { echo "capture macros: no start of the shift or no timing check report"; exit 1; }; \
	awk -F '\t' -v start=$$start 'NR > 1 && $$1 >= start && $$2 !~ /$(CAPTURE_ASYNC_STAGES)/' \
	  $(CAPTURE_CORNER_DIR)/rule_violations.txt > $(CAPTURE_CORNER_DIR)/rule_violations_judged.txt; \
	if [ -s $(CAPTURE_CORNER_DIR)/rule_violations_judged.txt ]; then head -10 $(CAPTURE_CORNER_DIR)/rule_violations_judged.txt; \
	  echo "capture macros: $$(wc -l < $(CAPTURE_CORNER_DIR)/rule_violations_judged.txt) timing check violations in shift and capture"; exit 1; fi; \
	echo "capture macros: $$(awk 'NR > 1' $(CAPTURE_CORNER_DIR)/rule_violations.txt | wc -l) timing check violations in the run, none in shift and capture outside the synchronizer first stages"
	@echo "capture macros: the rule-following loads passed at the $(CAPTURE_CORNER) corner"

# the bad load must fail on the access left open and on nothing else
capture-macros-bad-case:
	$(call capture_simulate,bad)
	@status=$$(cat $(CAPTURE_CORNER_DIR)/bad.status); \
	if [ "$$status" = 0 ]; then echo "capture macros: the bad load passed at the $(CAPTURE_CORNER) corner"; exit 1; fi; \
	if [ "$$status" != 1 ]; then tail -20 $(CAPTURE_CORNER_DIR)/bad.log; \
	  echo "capture macros: the bad load ended with exit $$status at the $(CAPTURE_CORNER) corner, not with a failed check"; exit 1; fi; \
	grep '^BENCH FAIL \[' $(CAPTURE_CORNER_DIR)/bad.log | sed 's/^BENCH FAIL \[[0-9]*\] //' > $(CAPTURE_CORNER_DIR)/bad.faults; \
	for fault in $(CAPTURE_BAD_FAULTS); do \
	  grep -q -x -F "$$fault" $(CAPTURE_CORNER_DIR)/bad.faults || { echo "capture macros: the bad load did not fail on: $$fault"; exit 1; }; \
	done; \
	for fault in $(CAPTURE_BAD_FAULTS); do echo "$$fault"; done > $(CAPTURE_CORNER_DIR)/bad.expected; \
	if grep -v -x -F -f $(CAPTURE_CORNER_DIR)/bad.expected $(CAPTURE_CORNER_DIR)/bad.faults; then \
	  echo "capture macros: the bad load failed on more than the access left open"; exit 1; fi
	@echo "capture macros: the bad load failed at the $(CAPTURE_CORNER) corner on the write of bank 0 slice 0 left open, as it should"
