# Command lines of the project's own checks, included by the Makefile.

CHECKS_DIR ?= build/checks
CHECK_TIMEOUT ?= 900
CHECK_CASES = tests/cases/checks

CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SRAM_MODELS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/verilog/$(name).v)

# layouts: the final one, else the stitched placement for scan, else the latest stage for the clock trees
FINAL_LAYOUT = $(wildcard $(BUILD)/final/$(DESIGN_NAME).v $(BUILD)/final/$(DESIGN_NAME).def)
LAYOUT_STAGES = 14_fill 13_route 12_global_route 11_clock_repair 10_clock 9_repair

.PHONY: checks checks-bad check-scan-shift check-scan-shift-bad check-four-state check-four-state-rtl \
  check-four-state-netlist check-four-state-bad check-clock-report check-clock-report-bad

# one layout session: $(1) script, $(2) log; the caller puts the script's inputs in the environment.
# Exit 124 is a time-out.
define check_layout
timeout $(CHECK_TIMEOUT) laypnr -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { status=$$?; tail -20 $(2); echo "$(2): failed with exit $$status"; exit 1; }
endef

# one simulation with the kit's cell models and the SRAM models: $(1) top, $(2) files and arguments, $(3) log,
# $(4) the line that a pass ends with
define check_simulation
	timeout $(CHECK_TIMEOUT) poppy sim -DFUNCTIONAL -DUNIT_DELAY= --threads $(THREADS) --seed 1 --top $(1) \
	  $(CELL_MODELS) $(SRAM_MODELS) $(2) > $(3) 2>&1 || { status=$$?; grep -v -E ' (Reading|Writing) ' $(3) | tail -30; echo "$(3): failed with exit $$status"; exit 1; }
	@grep -q '^$(4)$$' $(3) || { tail -30 $(3); echo "$(3): ended without '$(4)'"; exit 1; }
	@grep -E '^(scan-shift|four-state):' $(3)
endef

# structural netlist of a layout or the flow's own: $(1) DEF or Verilog, $(2) netlist, $(3) log
define layout_netlist
	$(if $(filter %.def,$(1)),env CHECK_DEF=$(1) CHECK_NETLIST=$(2) $(call check_layout,checks/layout_netlist.tcl,$(3)),cp $(1) $(2))
endef

checks:
	@status=0; \
	for target in check-scan-shift check-four-state check-clock-report; do \
	  $(MAKE) --no-print-directory $$target || { echo "make $$target failed"; status=1; }; \
	done; \
	exit $$status

checks-bad:
	@status=0; \
	for target in check-scan-shift-bad check-four-state-bad check-clock-report-bad; do \
	  $(MAKE) --no-print-directory $$target || { echo "make $$target failed"; status=1; }; \
	done; \
	exit $$status

# scan shift: flush and pattern through every chain, against the lengths traced in the netlist
SCAN_DIR = $(CHECKS_DIR)/scan_shift
SCAN_SOURCE = $(firstword $(FINAL_LAYOUT) $(wildcard $(BUILD)/7_stitch.def))

check-scan-shift:
	@test -n "$(SCAN_SOURCE)" || { echo "scan-shift: no stitched or final layout in $(BUILD)"; exit 1; }
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	$(call layout_netlist,$(SCAN_SOURCE),$(SCAN_DIR)/netlist.v,$(SCAN_DIR)/layout.log)
	python3 checks/scan_chains.py --netlist $(SCAN_DIR)/netlist.v --top $(DESIGN_NAME) --chains $(SCAN_CHAINS) \
	  --output $(SCAN_DIR)/chains.f
	$(call check_simulation,scan_shift_tb,$(SCAN_DIR)/netlist.v checks/scan_shift_tb.sv -f $(SCAN_DIR)/chains.f,$(SCAN_DIR)/simulation.log,scan-shift: passed)

check-scan-shift-bad:
	@mkdir -p $(CHECKS_DIR)
	@if $(MAKE) --no-print-directory check-scan-shift SCAN_SOURCE=$(CHECK_CASES)/scan_faults.v \
	    SCAN_DIR=$(CHECKS_DIR)/scan_shift_bad > $(CHECKS_DIR)/scan_shift_bad.log 2>&1; then \
	  echo "scan-shift passed a netlist with broken chains"; exit 1; fi
	@grep -E '^scan-shift: chain [0-9]+[: ]' $(CHECKS_DIR)/scan_shift_bad.log
	@for chain in 2 3 5; do \
	  grep -q "^scan-shift: chain $$chain: " $(CHECKS_DIR)/scan_shift_bad.log || { echo "scan-shift missed the fault in chain $$chain"; exit 1; }; \
	done
	@if grep -E '^scan-shift: chain [01467]: ' $(CHECKS_DIR)/scan_shift_bad.log; then echo "scan-shift failed a good chain"; exit 1; fi
	@echo "scan-shift rejected the broken chains 2, 3 and 5, as it should"

# four-state outputs after reset, on the RTL and on the final netlist once the flow has written it
FOUR_STATE_DIR = $(CHECKS_DIR)/four_state
FOUR_STATE_RTL = $(RTL_FILES)
FOUR_STATE_SOURCE = $(firstword $(FINAL_LAYOUT))

check-four-state:
	@status=0; \
	$(MAKE) --no-print-directory check-four-state-rtl || status=1; \
	$(MAKE) --no-print-directory check-four-state-netlist || status=1; \
	exit $$status

check-four-state-rtl:
	mkdir -p $(FOUR_STATE_DIR)
	$(call check_simulation,four_state_tb,$(FOUR_STATE_RTL) checks/four_state_tb.sv,$(FOUR_STATE_DIR)/rtl.log,four-state: passed)

check-four-state-netlist:
	@if [ -z "$(FOUR_STATE_SOURCE)" ]; then echo "four-state: no final layout in $(BUILD) yet, so the netlist is not simulated"; fi
	$(if $(FOUR_STATE_SOURCE),mkdir -p $(FOUR_STATE_DIR))
	$(if $(FOUR_STATE_SOURCE),$(call layout_netlist,$(FOUR_STATE_SOURCE),$(FOUR_STATE_DIR)/netlist.v,$(FOUR_STATE_DIR)/layout.log))
	$(if $(FOUR_STATE_SOURCE),$(call check_simulation,four_state_tb,$(FOUR_STATE_DIR)/netlist.v checks/four_state_tb.sv,$(FOUR_STATE_DIR)/netlist.log,four-state: passed))

check-four-state-bad:
	@mkdir -p $(CHECKS_DIR)
	@if $(MAKE) --no-print-directory check-four-state-rtl FOUR_STATE_RTL=$(CHECK_CASES)/four_state_faults.sv \
	    FOUR_STATE_DIR=$(CHECKS_DIR)/four_state_bad > $(CHECKS_DIR)/four_state_bad.log 2>&1; then \
	  echo "four-state passed a design whose reg_ack is unknown after reset"; exit 1; fi
	@grep -E '^four-state: ' $(CHECKS_DIR)/four_state_bad.log | head -4
	@grep -q '^four-state: control outputs unknown' $(CHECKS_DIR)/four_state_bad.log || { echo "four-state failed, but not on the unknown output"; exit 1; }
	@echo "four-state rejected the unknown reg_ack, as it should"

# clock trees: insertion, skew and the segments of each tree at the slow corner in func and capture, and
# clock slew where the constraints limit it
CLOCK_DIR = $(CHECKS_DIR)/clock
CLOCK_SOURCE = $(firstword $(wildcard $(BUILD)/final/$(DESIGN_NAME).def $(foreach stage,$(LAYOUT_STAGES),$(BUILD)/$(stage).def)))
CLOCK_INSERTION_LIMIT = 3.8
CLOCK_LATE_DERATE = 1.05
CLOCK_SKEW_LIMITS = clk_core=0.7 clk_eth=0.5
CLOCK_ROOTS = clk_core u_occ_core.u_mode_mux.u_mux clk_eth u_occ_eth.u_mode_mux.u_mux
CLOCK_MODES = func shift capture
CLOCK_TREE_MODES = func capture
CLOCK_TREE_CORNER = slow
CLOCK_EXTRA_SDC =
CLOCK_CORNERS = slow typical fast
CLOCK_FIGURES = $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),$(CLOCK_DIR)/$(mode)_$(corner).figures))
RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

.PHONY: check-clock-report-slew-bad check-clock-report-derate-bad check-clock-report-figures-bad

check-clock-report:
	@test -n "$(CLOCK_SOURCE)" || { echo "clock report: no placed layout in $(BUILD)"; exit 1; }
	rm -rf $(CLOCK_DIR) && mkdir -p $(CLOCK_DIR)
	@for corner in $(CLOCK_CORNERS); do \
	  case $$corner in \
	    slow) libs="$(SLOW_LIB_FILES)"; rules=max;; \
	    typical) libs="$(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib"; rules=nom;; \
	    fast) libs="$(FAST_LIB_FILES)"; rules=min;; \
	    *) echo "clock report: no corner $$corner"; exit 1;; \
	  esac; \
	  echo "clock report: parasitics at the $$corner corner"; \
	  env CHECK_DEF=$(CLOCK_SOURCE) CHECK_CORNER=$$corner CHECK_RC_RULES=$(RC_RULES).$$rules.calibre \
	    CHECK_SPEF=$(CLOCK_DIR)/$$corner.spef \
	    $(call check_layout,checks/clock_parasitics.tcl,$(CLOCK_DIR)/parasitics_$$corner.log); \
	  for mode in $(CLOCK_MODES); do \
	    echo "clock report: $$mode at the $$corner corner"; \
	    env CHECK_DEF=$(CLOCK_SOURCE) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_LIBS="$$libs $(SRAM_LIBS)" \
	      CHECK_SPEF=$(CLOCK_DIR)/$$corner.spef CHECK_SDC="constraints/$$mode.sdc $(CLOCK_EXTRA_SDC)" \
	      CHECK_FIGURES=$(CLOCK_DIR)/$${mode}_$$corner.figures CLOCK_ROOTS="$(CLOCK_ROOTS)" \
	      CLOCK_TREE_MODES="$(CLOCK_TREE_MODES)" CLOCK_TREE_CORNER=$(CLOCK_TREE_CORNER) \
	      CLOCK_LATE_DERATE=$(CLOCK_LATE_DERATE) \
	      $(call check_layout,checks/clock_report.tcl,$(CLOCK_DIR)/$${mode}_$$corner.log); \
	  done; \
	done
	python3 checks/clock_summary.py --layout $(CLOCK_SOURCE) --insertion $(CLOCK_INSERTION_LIMIT) \
	  $(foreach limit,$(CLOCK_SKEW_LIMITS),--skew $(limit)) --tree-modes "$(CLOCK_TREE_MODES)" \
	  --tree-corner $(CLOCK_TREE_CORNER) --output $(CHECKS_DIR)/clock_report.txt $(CLOCK_FIGURES)

check-clock-report-bad:
	@status=0; \
	for target in check-clock-report-slew-bad check-clock-report-derate-bad check-clock-report-figures-bad; do \
	  $(MAKE) --no-print-directory $$target || { echo "make $$target failed"; status=1; }; \
	done; \
	exit $$status

# a clock-path slew limit that no tree meets, with the tree limits opened so that only the slew can fail
check-clock-report-slew-bad:
	@mkdir -p $(CHECKS_DIR)
	@if $(MAKE) --no-print-directory check-clock-report CLOCK_EXTRA_SDC=$(CHECK_CASES)/clock_slew_limit.sdc \
	    CLOCK_DIR=$(CHECKS_DIR)/clock_bad CHECKS_DIR=$(CHECKS_DIR)/clock_bad CLOCK_INSERTION_LIMIT=100 \
	    CLOCK_SKEW_LIMITS="clk_core=100 clk_eth=100" > $(CHECKS_DIR)/clock_report_bad.log 2>&1; then \
	  echo "the clock report passed a clock slew over its limit"; exit 1; fi
	@grep -E '^clock report: slew' $(CHECKS_DIR)/clock_report_bad.log
	@grep -q '^clock report: slew of clk_core in func at slow' $(CHECKS_DIR)/clock_report_bad.log || { echo "the clock report failed, but not on the slew"; exit 1; }
	@echo "the clock report rejected the clock slew over its limit, as it should"

# The insertion limit is set halfway between the latest arrival without derate and the latest derated
# one, found by a first run with the limits opened. Only the derated judgement can then fail.
CLOCK_DERATE_DIR = $(CHECKS_DIR)/clock_derate_bad

check-clock-report-derate-bad:
	@mkdir -p $(CLOCK_DERATE_DIR)
	@$(MAKE) --no-print-directory check-clock-report CHECKS_DIR=$(CLOCK_DERATE_DIR) CLOCK_CORNERS=$(CLOCK_TREE_CORNER) \
	    CLOCK_MODES="$(CLOCK_TREE_MODES)" CLOCK_INSERTION_LIMIT=100 CLOCK_SKEW_LIMITS="clk_core=100 clk_eth=100" \
	    > $(CLOCK_DERATE_DIR)/open.log 2>&1 || { tail -20 $(CLOCK_DERATE_DIR)/open.log; echo "the clock report failed with its limits opened"; exit 1; }
	@limit=$$(awk '$$1 == "tree" || $$1 == "ahead" { if ($$7 > plain) plain = $$7 } \
	    $$1 == "derated" { if ($$7 > derated) derated = $$7 } \
	    END { if (derated < plain + 0.002) exit 1; printf "%.3f", (plain + derated) / 2 }' \
	    $(CLOCK_DERATE_DIR)/clock/*.figures) || { echo "the derated insertion in $(CLOCK_DERATE_DIR) is not above the one without derate"; exit 1; }; \
	echo "insertion limit $$limit ns, above every arrival without derate"; \
	if $(MAKE) --no-print-directory check-clock-report CHECKS_DIR=$(CLOCK_DERATE_DIR) CLOCK_CORNERS=$(CLOCK_TREE_CORNER) \
	    CLOCK_MODES="$(CLOCK_TREE_MODES)" CLOCK_INSERTION_LIMIT=$$limit CLOCK_SKEW_LIMITS="clk_core=100 clk_eth=100" \
	    > $(CLOCK_DERATE_DIR)/lowered.log 2>&1; then \
	  echo "the clock report passed a derated insertion over its limit"; exit 1; fi
	@faults=$$(grep '^clock report: ' $(CLOCK_DERATE_DIR)/lowered.log | grep -v -E ' at the [a-z]+ corner$$|: failed, [0-9]+ faults$$'); \
	echo "$$faults"; \
	echo "$$faults" | grep -q ' derated insertion ' || { echo "the clock report failed, but not on the derated insertion"; exit 1; }; \
	if echo "$$faults" | grep -v ' derated insertion '; then echo "the clock report failed on more than the derated insertion"; exit 1; fi
	@echo "the clock report rejected the derated insertion over its limit, as it should"

# figures with a line cut short, a tap lost and the earliest sink below no trunk buffer
check-clock-report-figures-bad:
	@mkdir -p $(CHECKS_DIR)
	@if python3 checks/clock_summary.py --layout $(CHECK_CASES)/clock_defects.figures --insertion 100 \
	    --skew clk_core=100 --tree-modes func --tree-corner slow --output $(CHECKS_DIR)/clock_defects.txt \
	    $(CHECK_CASES)/clock_defects.figures > $(CHECKS_DIR)/clock_defects.log 2>&1; then \
	  echo "the clock report passed defective figures"; exit 1; fi
	@grep -E '^clock report: ' $(CHECKS_DIR)/clock_defects.log
	@for fault in 'unparsed line' ': no tap$$' 'lies behind no trunk buffer' 'no segment points for the earliest sink' \
	    'no segment points for the latest sink'; do \
	  grep -q "^clock report: .*$$fault" $(CHECKS_DIR)/clock_defects.log || { echo "the clock report missed: $$fault"; exit 1; }; \
	done
	@echo "the clock report rejected the defective figures, as it should"
