# Command lines of the project's own checks, included by the Makefile.

CHECKS_DIR ?= build/checks
CHECK_TIMEOUT ?= 900
CHECK_CASES = tests/cases/checks

CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SRAM_MODELS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/verilog/$(name).v)

# layouts: the final one, else the stitched placement for scan, else the latest stage for the clock trees
FINAL_LAYOUT = $(wildcard $(BUILD)/final/$(DESIGN_NAME).v $(BUILD)/final/$(DESIGN_NAME).def)
LAYOUT_STAGES = 14_fill 13_route 12_global_route 11_clock_repair 10_clock 9_spares 9_repair

.PHONY: checks checks-bad check-scan-shift check-scan-shift-bad check-four-state check-four-state-rtl \
  check-four-state-netlist check-four-state-bad check-clock-report check-clock-report-bad check-clock-domains \
  check-clock-domains-bad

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
	for target in check-scan-shift check-four-state check-clock-report check-clock-domains; do \
	  $(MAKE) --no-print-directory $$target || { echo "make $$target failed"; status=1; }; \
	done; \
	exit $$status

checks-bad:
	@status=0; \
	for target in check-scan-shift-bad check-four-state-bad check-clock-report-bad check-clock-domains-bad; do \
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
	  --spares $(SPARE_PREFIX) --output $(SCAN_DIR)/chains.f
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
	@if python3 checks/scan_chains.py --netlist $(CHECK_CASES)/scan_spares.v --top $(DESIGN_NAME) --chains 1 \
	    --spares $(SPARE_PREFIX) --output $(CHECKS_DIR)/scan_spares.f > $(CHECKS_DIR)/scan_spares.log 2>&1; then \
	  echo "scan-shift passed a scan flop that stands on no chain and is no spare"; exit 1; fi
	@cat $(CHECKS_DIR)/scan_spares.log
	@grep -q '^scan chains: 1 scan flops on no chain, such as u_writer.lost$$' $(CHECKS_DIR)/scan_spares.log \
	  && grep -q '^scan chains: 1 spare flops on no chain' $(CHECKS_DIR)/scan_spares.log \
	  || { echo "scan-shift did not tell the missed flop from the spare"; exit 1; }
	@echo "scan-shift rejected the flop on no chain and let the spare stand outside, as it should"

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

# clock trees: insertion, skew, segment budgets and duty cycle of each fast clock in func and capture, the
# registers on the port paths, and clock pin slew in every mode and corner
CLOCK_DIR = $(CHECKS_DIR)/clock
CLOCK_SOURCE = $(firstword $(wildcard $(BUILD)/final/$(DESIGN_NAME).def $(foreach stage,$(LAYOUT_STAGES),$(BUILD)/$(stage).def)))
CLOCK_TREE_BUILT = $(if $(filter %/9_spares.def %/9_repair.def,$(CLOCK_SOURCE)),0,1)
CLOCK_INSERTION_LIMIT = 3.8
CLOCK_LATE_DERATE = 1.05
CLOCK_SKEW_LIMITS = clk_core=0.7 clk_eth=0.5
# Segment budgets in ns without derates (specification, Clock structure): those of a path through the fork
# add up to 3.7 ns, and band is the trunk of a band leg with its delay cells
CLOCK_BUDGETS = port_occ=0.67 trunk=1.66 band=1.90 spread=0.20 upper=0.83 lower=0.03 leaf=0.51
CLOCK_DUTY = 0.40
CLOCK_DUTY_CORNERS = slow fast
CLOCK_HOLD_CORNER = fast
CLOCK_PORT_GROUPS = rx_* clk_eth tx_* clk_core sym_time* clk_core reg_* clk_reg
# the OCC output of each fast clock: the clock select gate, or the mode mux of the older OCC
CLOCK_ROOTS = clk_core u_occ_core.u_clock_select.u_gate,u_occ_core.u_mode_mux.u_mux \
  clk_eth u_occ_eth.u_clock_select.u_gate,u_occ_eth.u_mode_mux.u_mux
CLOCK_MODES = func shift capture
# enable checks at the OCC clock selects: the pins checked in each mode, and the flow's constraints read for
# them alone, because only there is the scan select free (shift holds it at the select's pin)
CLOCK_SELECTS = u_occ_core.u_clock_select.u_gate u_occ_eth.u_clock_select.u_gate
CLOCK_ENABLE_CHECKS = func=B2 shift= capture=B2 flow=A2,B2
CLOCK_ENABLE_MODES = flow
CLOCK_TREE_MODES = func capture
CLOCK_TREE_CORNER = slow
CLOCK_EXTRA_SDC =
# Sinks whose segments are printed and judged on every layout, besides the earliest and the latest. Each is
# named by its clock pin, its instance or its register without the cell suffix (here the register of
# tx_tdata[0] and the first register of rx_tdata[0]).
CLOCK_NAMED_SINKS = u_tx.tx_tdata[0] u_rx_fifo.input_data[0]
# tree nets longer than this in um are listed with their planned length
CLOCK_LONG_NET = 500
CLOCK_CORNERS = slow typical fast
CLOCK_FIGURES = $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES) $(CLOCK_ENABLE_MODES),$(CLOCK_DIR)/$(mode)_$(corner).figures))
RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

.PHONY: check-clock-report-slew-bad check-clock-report-derate-bad check-clock-report-figures-bad \
  check-clock-report-budget-bad check-clock-report-duty-bad check-clock-report-enable-bad \
  check-clock-report-named-bad check-clock-report-band-bad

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
	  for mode in $(CLOCK_MODES) $(CLOCK_ENABLE_MODES); do \
	    echo "clock report: $$mode at the $$corner corner"; \
	    enables_only=$$(case " $(CLOCK_ENABLE_MODES) " in *" $$mode "*) echo 1;; *) echo 0;; esac); \
	    env CHECK_DEF=$(CLOCK_SOURCE) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_LIBS="$$libs $(SRAM_LIBS)" \
	      CHECK_SPEF=$(CLOCK_DIR)/$$corner.spef CHECK_SDC="constraints/$$mode.sdc $(CLOCK_EXTRA_SDC)" \
	      CHECK_ENABLES_ONLY=$$enables_only CLOCK_SELECTS="$(CLOCK_SELECTS)" \
	      CHECK_FIGURES=$(CLOCK_DIR)/$${mode}_$$corner.figures CHECK_TREE_BUILT=$(CLOCK_TREE_BUILT) \
	      CLOCK_ROOTS="$(CLOCK_ROOTS)" CLOCK_TREE_MODES="$(CLOCK_TREE_MODES)" CLOCK_TREE_CORNER=$(CLOCK_TREE_CORNER) \
	      CLOCK_DUTY_CORNERS="$(CLOCK_DUTY_CORNERS)" CLOCK_HOLD_CORNER=$(CLOCK_HOLD_CORNER) \
	      CLOCK_PORT_GROUPS="$(CLOCK_PORT_GROUPS)" CLOCK_LATE_DERATE=$(CLOCK_LATE_DERATE) \
	      CLOCK_NAMED_SINKS='$(CLOCK_NAMED_SINKS)' \
	      $(call check_layout,checks/clock_report.tcl,$(CLOCK_DIR)/$${mode}_$$corner.log); \
	  done; \
	done
	python3 checks/clock_summary.py --layout $(CLOCK_SOURCE) --insertion $(CLOCK_INSERTION_LIMIT) \
	  $(foreach limit,$(CLOCK_SKEW_LIMITS),--skew $(limit)) $(foreach budget,$(CLOCK_BUDGETS),--budget $(budget)) \
	  --duty $(CLOCK_DUTY) --duty-corners "$(CLOCK_DUTY_CORNERS)" --hold-corner $(CLOCK_HOLD_CORNER) \
	  --port-groups "$(CLOCK_PORT_GROUPS)" \
	  --tree-modes "$(CLOCK_TREE_MODES)" --tree-corner $(CLOCK_TREE_CORNER) \
	  --selects "$(CLOCK_SELECTS)" --enables "$(CLOCK_ENABLE_CHECKS)" --enable-modes "$(CLOCK_ENABLE_MODES)" \
	  --named-sinks '$(CLOCK_NAMED_SINKS)' --long-net $(CLOCK_LONG_NET) \
	  --output $(CHECKS_DIR)/clock_report.txt $(CLOCK_FIGURES)

check-clock-report-bad:
	@status=0; \
	for target in check-clock-report-slew-bad check-clock-report-derate-bad check-clock-report-budget-bad \
	    check-clock-report-duty-bad check-clock-report-enable-bad check-clock-report-named-bad \
	    check-clock-report-band-bad check-clock-report-figures-bad; do \
	  $(MAKE) --no-print-directory $$target || { echo "make $$target failed"; status=1; }; \
	done; \
	exit $$status

# Each bad case runs the report twice on the same layout, first with every limit opened and then with its
# fault, and must fail on that fault alone. Faults of the first run, such as a segment that the layout
# lacks, stand in both and are left out of the comparison.
CLOCK_OPEN_LIMITS = CLOCK_INSERTION_LIMIT=100 CLOCK_SKEW_LIMITS="clk_core=100 clk_eth=100" CLOCK_DUTY=0 \
  CLOCK_BUDGETS="port_occ=100 trunk=100 band=100 spread=100 upper=100 lower=100 leaf=100"

# the judged faults of a run's log, sorted
clock_faults = grep '^clock report: ' $(1) | grep -v -E '^clock report: ([a-z]+ at the [a-z]+ corner|passed|failed, [0-9]+ faults)$$' | LC_ALL=C sort

# first run: $(1) folder, $(2) make arguments
define clock_open_run
	@rm -rf $(1) && mkdir -p $(1)
	@$(MAKE) --no-print-directory check-clock-report CHECKS_DIR=$(1) $(CLOCK_OPEN_LIMITS) $(2) > $(1)/open.log 2>&1; \
	grep -q -E '^clock report: (passed|failed, [0-9]+ faults)$$' $(1)/open.log || \
	  { tail -20 $(1)/open.log; echo "the clock report did not finish with its limits opened"; exit 1; }
endef

# second run: $(1) folder, $(2) make arguments, $(3) pattern of the faults it must give, $(4) the fault
define clock_bad_run
	if $(MAKE) --no-print-directory check-clock-report CHECKS_DIR=$(1) $(CLOCK_OPEN_LIMITS) $(2) > $(1)/bad.log 2>&1; then \
	  echo "the clock report passed $(4)"; exit 1; fi; \
	$(call clock_faults,$(1)/open.log) > $(1)/open.faults; \
	$(call clock_faults,$(1)/bad.log) > $(1)/bad.faults; \
	LC_ALL=C comm -13 $(1)/open.faults $(1)/bad.faults > $(1)/new.faults; \
	cat $(1)/new.faults; \
	grep -q -E '$(3)' $(1)/new.faults || { echo "the clock report failed, but not on $(4)"; exit 1; }; \
	if grep -v -E '$(3)' $(1)/new.faults; then echo "the clock report failed on more than $(4)"; exit 1; fi; \
	echo "the clock report rejected $(4), as it should"
endef

# a clock-path slew limit that no clock pin of clk_core meets
CLOCK_SLEW_DIR = $(CHECKS_DIR)/clock_slew_bad
CLOCK_SLEW_FAULTS = ^clock report: slew of clk_core in

check-clock-report-slew-bad:
	$(call clock_open_run,$(CLOCK_SLEW_DIR))
	@$(call clock_bad_run,$(CLOCK_SLEW_DIR),CLOCK_EXTRA_SDC=$(CHECK_CASES)/clock_slew_limit.sdc,$(CLOCK_SLEW_FAULTS),a clock slew over its limit)

# The insertion limit is set halfway between the latest arrival without derate and the latest derated
# one, found by the first run. Only the derated judgement can then fail.
CLOCK_DERATE_DIR = $(CHECKS_DIR)/clock_derate_bad
CLOCK_TREE_RUN = CLOCK_CORNERS=$(CLOCK_TREE_CORNER) CLOCK_MODES="$(CLOCK_TREE_MODES)" \
  CLOCK_DUTY_CORNERS=$(CLOCK_TREE_CORNER) CLOCK_HOLD_CORNER=$(CLOCK_TREE_CORNER)

check-clock-report-derate-bad:
	$(call clock_open_run,$(CLOCK_DERATE_DIR),$(CLOCK_TREE_RUN))
	@limit=$$(awk '$$1 == "tree" || $$1 == "ahead" { if ($$7 > plain) plain = $$7 } \
	    $$1 == "derated" { if ($$7 > derated) derated = $$7 } \
	    END { if (derated < plain + 0.002) exit 1; printf "%.3f", (plain + derated) / 2 }' \
	    $(CLOCK_DERATE_DIR)/clock/*.figures) || { echo "the derated insertion in $(CLOCK_DERATE_DIR) is not above the one without derate"; exit 1; }; \
	echo "insertion limit $$limit ns, above every arrival without derate"; \
	$(call clock_bad_run,$(CLOCK_DERATE_DIR),$(CLOCK_TREE_RUN) CLOCK_INSERTION_LIMIT=$$limit, derated insertion ,a derated insertion over its limit)

# a leaf budget 10% below the shortest leaf of the judged sinks, found by the first run
CLOCK_BUDGET_DIR = $(CHECKS_DIR)/clock_budget_bad
CLOCK_BUDGET_RUN = $(CLOCK_TREE_RUN) CLOCK_BUDGETS="port_occ=100 trunk=100 band=100 spread=100 upper=100 lower=100 leaf=$$leaf"
CLOCK_BUDGET_FAULTS = sink( [^ ]+)? in [a-z]+: leaf [0-9.]+ over its budget of

check-clock-report-budget-bad:
	$(call clock_open_run,$(CLOCK_BUDGET_DIR),$(CLOCK_TREE_RUN))
	@leaf=$$(awk '$$1 == "segments" && $$14 != "-" && $$15 != "-" { share = $$15 - $$14; \
	      if (!found || share < least) least = share; found = 1 } \
	    END { if (!found || least <= 0.01) exit 1; printf "%.3f", 0.9 * least }' $(CLOCK_BUDGET_DIR)/clock/*.figures) \
	  || { echo "no leaf share in $(CLOCK_BUDGET_DIR)"; exit 1; }; \
	echo "leaf budget $$leaf ns, below every leaf of the judged sinks"; \
	$(call clock_bad_run,$(CLOCK_BUDGET_DIR),$(CLOCK_BUDGET_RUN),$(CLOCK_BUDGET_FAULTS),a leaf over its budget)

# A source clock whose fall comes 1.5 ns late, so that the low phase of clk_core lasts about 4.5 ns against
# the limit of 4.88 ns. The constraints are written into the build, since the case is one line.
CLOCK_DUTY_DIR = $(CHECKS_DIR)/clock_duty_bad
CLOCK_DUTY_RUN = CLOCK_CORNERS="$(CLOCK_DUTY_CORNERS)" CLOCK_MODES="$(CLOCK_TREE_MODES)" CLOCK_DUTY=$(CLOCK_DUTY)
CLOCK_DUTY_FAULTS = ^clock report: duty cycle of clk_core in

check-clock-report-duty-bad:
	$(call clock_open_run,$(CLOCK_DUTY_DIR),$(CLOCK_DUTY_RUN))
	@printf '%s\n' 'set_clock_latency -source -fall 1.5 [get_clocks clk_core]' > $(CLOCK_DUTY_DIR)/late_fall.sdc
	@$(call clock_bad_run,$(CLOCK_DUTY_DIR),$(CLOCK_DUTY_RUN) CLOCK_EXTRA_SDC=$(CLOCK_DUTY_DIR)/late_fall.sdc,$(CLOCK_DUTY_FAULTS),a low phase of clk_core below its limit)

# the fast enable of the core clock select cut out of its checks by a false path, at the slow corner
CLOCK_ENABLE_DIR = $(CHECKS_DIR)/clock_enable_bad
CLOCK_ENABLE_RUN = $(CLOCK_TREE_RUN)
CLOCK_ENABLE_FAULTS = ^clock report: enable check of u_occ_core.u_clock_select.u_gate/B2 in [a-z]+ at slow: no (setup|hold) check$$

check-clock-report-enable-bad:
	$(call clock_open_run,$(CLOCK_ENABLE_DIR),$(CLOCK_ENABLE_RUN))
	@$(call clock_bad_run,$(CLOCK_ENABLE_DIR),$(CLOCK_ENABLE_RUN) CLOCK_EXTRA_SDC=$(CHECK_CASES)/enable_check_cut.sdc,$(CLOCK_ENABLE_FAULTS),a missing enable check)

# a named sink that the layout lacks, beside the two that it holds
CLOCK_NAMED_DIR = $(CHECKS_DIR)/clock_named_bad
CLOCK_NAMED_RUN = $(CLOCK_TREE_RUN) CLOCK_NAMED_SINKS='$(value CLOCK_NAMED_SINKS) u_tx.missing_register'
CLOCK_NAMED_FAULTS = ^clock report: named sink u_tx\.missing_register in [a-z]+: no such register in the layout$$

check-clock-report-named-bad:
	$(call clock_open_run,$(CLOCK_NAMED_DIR),$(CLOCK_TREE_RUN))
	@$(call clock_bad_run,$(CLOCK_NAMED_DIR),$(CLOCK_NAMED_RUN),$(CLOCK_NAMED_FAULTS),a named sink that the layout lacks)

# a band budget of 1 ns, under any band leg, which holds a buffer and four clkinv_16 after the select:
# exactly the sinks below the band leg's tap must fail on their trunk
CLOCK_BAND_DIR = $(CHECKS_DIR)/clock_band_bad
CLOCK_BAND_RUN = $(CLOCK_TREE_RUN) CLOCK_BUDGETS="port_occ=100 trunk=100 band=1 spread=100 upper=100 lower=100 leaf=100"
CLOCK_BAND_FAULTS = : trunk [0-9.]+ over its budget of 1, [0-9]+ cells$$

check-clock-report-band-bad:
	$(call clock_open_run,$(CLOCK_BAND_DIR),$(CLOCK_TREE_RUN))
	@$(call clock_bad_run,$(CLOCK_BAND_DIR),$(CLOCK_BAND_RUN),$(CLOCK_BAND_FAULTS),a band leg over its budget)

# figures with a line cut short, a tap lost and the earliest sink below no trunk cell
check-clock-report-figures-bad:
	@mkdir -p $(CHECKS_DIR)
	@if python3 checks/clock_summary.py --layout $(CHECK_CASES)/clock_defects.figures --insertion 100 \
	    --skew clk_core=100 $(foreach budget,$(CLOCK_BUDGETS),--budget $(budget)) --duty $(CLOCK_DUTY) \
	    --duty-corners slow --hold-corner fast --port-groups "$(CLOCK_PORT_GROUPS)" --tree-modes func \
	    --tree-corner slow --selects "$(CLOCK_SELECTS)" --enables "$(CLOCK_ENABLE_CHECKS)" \
	    --enable-modes "$(CLOCK_ENABLE_MODES)" --long-net $(CLOCK_LONG_NET) --output $(CHECKS_DIR)/clock_defects.txt \
	    $(CHECK_CASES)/clock_defects.figures > $(CHECKS_DIR)/clock_defects.log 2>&1; then \
	  echo "the clock report passed defective figures"; exit 1; fi
	@grep -E '^clock report: ' $(CHECKS_DIR)/clock_defects.log
	@for fault in 'unparsed line' ': no tap$$' 'lies behind no trunk' 'no segment points for the earliest sink' \
	    'no segment points for the latest sink'; do \
	  grep -q "^clock report: .*$$fault" $(CHECKS_DIR)/clock_defects.log || { echo "the clock report missed: $$fault"; exit 1; }; \
	done
	@echo "the clock report rejected the defective figures, as it should"

# clock domains: the clocks at every register clock pin in each mode, against the one it gets in silicon
CLOCK_DOMAIN_DIR = $(CHECKS_DIR)/clock_domains
CLOCK_DOMAIN_SOURCE = $(firstword $(wildcard $(BUILD)/final/$(DESIGN_NAME).def \
  $(foreach stage,$(LAYOUT_STAGES) 8_place 7_stitch,$(BUILD)/$(stage).def)))
CLOCK_DOMAIN_MODES = func shift capture
CLOCK_DOMAIN_EXTRA_SDC =
CLOCK_DOMAIN_TABLE = $(CHECKS_DIR)/clock_domains.txt
# each source by the hierarchy of its tree's root cell, or by its clock port for the OCC control registers
CLOCK_DOMAINS_func = u_occ_core=clk_core u_occ_eth=clk_eth u_reg_clock_mux=clk_reg clk_core=clk_core clk_eth=clk_eth
CLOCK_DOMAINS_shift = u_occ_core=clk_scan u_occ_eth=clk_scan u_reg_clock_mux=clk_scan clk_core=clk_core clk_eth=clk_eth
CLOCK_DOMAINS_capture = u_occ_core=clk_core u_occ_eth=clk_eth u_reg_clock_mux=clk_scan clk_core=clk_core clk_eth=clk_eth

check-clock-domains:
	@test -n "$(CLOCK_DOMAIN_SOURCE)" || { echo "clock domains: no stitched or later layout in $(BUILD)"; exit 1; }
	rm -rf $(CLOCK_DOMAIN_DIR) && mkdir -p $(CLOCK_DOMAIN_DIR)
	@$(foreach mode,$(CLOCK_DOMAIN_MODES),echo "clock domains: $(mode)"; \
	  env CHECK_DEF=$(CLOCK_DOMAIN_SOURCE) CHECK_MODE=$(mode) CHECK_LIBS="$(SLOW_LIB_FILES) $(SRAM_LIBS)" \
	    CHECK_SDC="constraints/$(mode).sdc $(CLOCK_DOMAIN_EXTRA_SDC)" CHECK_ROWS=$(CLOCK_DOMAIN_DIR)/$(mode).rows \
	    CLOCK_DOMAINS="$(CLOCK_DOMAINS_$(mode))" \
	    $(call check_layout,checks/clock_domains.tcl,$(CLOCK_DOMAIN_DIR)/$(mode).log);)
	python3 checks/clock_domains.py --layout $(CLOCK_DOMAIN_SOURCE) --modes "$(CLOCK_DOMAIN_MODES)" \
	  --output $(CLOCK_DOMAIN_TABLE) $(foreach mode,$(CLOCK_DOMAIN_MODES),$(CLOCK_DOMAIN_DIR)/$(mode).rows)

# in func: a second clock on the clk_core port, the clk_eth port disabled, and the register clock mux passing
# clk_scan instead of clk_reg
CLOCK_DOMAIN_BAD_LOG = $(CHECKS_DIR)/clock_domains_bad.log

check-clock-domains-bad:
	@mkdir -p $(CHECKS_DIR)
	@if $(MAKE) --no-print-directory check-clock-domains CLOCK_DOMAIN_MODES=func \
	    CLOCK_DOMAIN_EXTRA_SDC=$(CHECK_CASES)/clock_domain_faults.sdc CLOCK_DOMAIN_DIR=$(CHECKS_DIR)/clock_domains_bad \
	    CLOCK_DOMAIN_TABLE=$(CHECKS_DIR)/clock_domains_bad.txt > $(CLOCK_DOMAIN_BAD_LOG) 2>&1; then \
	  echo "clock domains passed registers with two clocks, none and the wrong one"; exit 1; fi
	@grep -E '^clock domains: func: .* of (u_tx|u_rx_fifo|u_reg_frontend) behind ' $(CLOCK_DOMAIN_BAD_LOG)
	@for fault in 'u_tx behind u_occ_core see two clocks' 'u_rx_fifo behind u_occ_eth see no clock' \
	    'u_reg_frontend behind u_reg_clock_mux see the wrong clock, clk_scan in the clock network'; do \
	  grep -q "^clock domains: func: .* $$fault" $(CLOCK_DOMAIN_BAD_LOG) || { echo "clock domains missed: $$fault"; exit 1; }; \
	done
	@if grep -E '^clock domains: func: ' $(CLOCK_DOMAIN_BAD_LOG) | grep -v -E ' behind (u_occ_core|clk_core) see two clocks, clk_core and clk_core_copy | behind (u_occ_eth|clk_eth) see no clock | behind u_reg_clock_mux see '; then \
	  echo "clock domains failed on more than the three faults"; exit 1; fi
	@echo "clock domains rejected the second clock, the missing one and the wrong one, as it should"

# The mutant that outlived the bench after the OCC rework: clk_scan stuck at 1 at the register clock mux,
# which stops the clk_reg registers in test mode. The mux's own bench must pass on the RTL and fail on it.
REG_CLOCK_DIR = $(CHECKS_DIR)/reg_clock
REG_CLOCK_FILES = rtl/test_clock_mux.sv checks/reg_clock_tb.sv

.PHONY: catch-reg-clock-mutant
catch-reg-clock-mutant:
	rm -rf $(REG_CLOCK_DIR) && mkdir -p $(REG_CLOCK_DIR)
	sed 's/\.A1 (clk1)/.A1 (1'"'"'b1)/' rtl/cell_clock_mux.sv > $(REG_CLOCK_DIR)/cell_clock_mux.sv
	@test "$$(diff rtl/cell_clock_mux.sv $(REG_CLOCK_DIR)/cell_clock_mux.sv | grep -c '^>')" = 1 \
	  || { echo "catch-reg-clock-mutant: the mutant did not apply"; exit 1; }
	timeout $(CHECK_TIMEOUT) poppy sim -DFUNCTIONAL -DUNIT_DELAY= --threads $(THREADS) --seed 1 --top reg_clock_tb \
	  $(CELL_MODELS) rtl/cell_clock_mux.sv $(REG_CLOCK_FILES) > $(REG_CLOCK_DIR)/rtl.log 2>&1 \
	  || { tail -20 $(REG_CLOCK_DIR)/rtl.log; echo "catch-reg-clock-mutant: the RTL run failed"; exit 1; }
	@grep '^reg clock:' $(REG_CLOCK_DIR)/rtl.log
	@grep -q '^BENCH PASS$$' $(REG_CLOCK_DIR)/rtl.log || { echo "catch-reg-clock-mutant: the RTL did not pass"; exit 1; }
	timeout $(CHECK_TIMEOUT) poppy sim -DFUNCTIONAL -DUNIT_DELAY= --threads $(THREADS) --seed 1 --top reg_clock_tb \
	  $(CELL_MODELS) $(REG_CLOCK_DIR)/cell_clock_mux.sv $(REG_CLOCK_FILES) > $(REG_CLOCK_DIR)/mutant.log 2>&1 || true
	@grep '^reg clock:' $(REG_CLOCK_DIR)/mutant.log
	@grep -q '^BENCH FAIL$$' $(REG_CLOCK_DIR)/mutant.log || { echo "catch-reg-clock-mutant: the mutant was not caught"; exit 1; }
	@echo "catch-reg-clock-mutant: the register clock mux's bench failed on the mutant, as it should"

# read_last inverted in u_bank1_slice2 alone. The macro model never shows the read that this leaves open, so the
# workload run must fail on that slice's a_read_closed and on nothing else. The slice is given its own copy of
# the wrapper because the other seven instances share the module.
MUTANT_DIR ?= build/mutants
CLOSING_DIR = $(MUTANT_DIR)/closing
CLOSING_RTL = $(patsubst rtl/%,$(CLOSING_DIR)/rtl/%,$(RTL_FILES)) $(CLOSING_DIR)/rtl/sram_512x32_mutant.sv
CLOSING_LOG = $(CLOSING_DIR)/workload.log
BENCH_ARGUMENTS = $(shell python3 -c 'import json; bench = json.load(open("design.json"))["bench"]; \
  print(" ".join(["-I" + path for path in bench["inc"]] + bench["files"]))')

.PHONY: catch-closing-mutant
catch-closing-mutant:
	rm -rf $(CLOSING_DIR) && mkdir -p $(CLOSING_DIR)
	cp -r rtl $(CLOSING_DIR)/rtl
	sed -e 's/^module sram_512x32 (/module sram_512x32_mutant (/' -e 's/ = read_en | read_last;/ = read_en | ~read_last;/' \
	  rtl/sram_512x32.sv > $(CLOSING_DIR)/rtl/sram_512x32_mutant.sv
	sed -i 's/^  sram_512x32 u_bank1_slice2 (/  sram_512x32_mutant u_bank1_slice2 (/' $(CLOSING_DIR)/rtl/packet_buffer.sv
	@test "$$(diff rtl/sram_512x32.sv $(CLOSING_DIR)/rtl/sram_512x32_mutant.sv | grep -c '^>')" = 2 \
	  && test "$$(diff rtl/packet_buffer.sv $(CLOSING_DIR)/rtl/packet_buffer.sv | grep -c '^>')" = 1 \
	  || { echo "catch-closing-mutant: the mutant did not apply"; exit 1; }
	timeout $(CHECK_TIMEOUT) poppy sim -DFUNCTIONAL -DUNIT_DELAY= --threads $(THREADS) --seed 1 --top chinaberry_fhi_tb \
	  $(CELL_MODELS) $(SRAM_MODELS) $(CLOSING_RTL) $(BENCH_ARGUMENTS) +test=workload +period_ns=12.207 \
	  > $(CLOSING_LOG) 2>&1; echo $$? > $(CLOSING_DIR)/status
	@grep -A 1 '^ERROR: ' $(CLOSING_LOG) | head -2
	@grep -E '^(run workload|BENCH)' $(CLOSING_LOG) || true
	@status=$$(cat $(CLOSING_DIR)/status); \
	errors=$$(grep -c '^ERROR: ' $(CLOSING_LOG)); \
	caught=$$(grep -c 'Scope: [^ ]*\.u_buffer\.u_bank1_slice2\.a_read_closed$$' $(CLOSING_LOG)); \
	if [ $$status = 0 ]; then echo "catch-closing-mutant: the workload run passed the mutant"; exit 1; fi; \
	if [ $$status != 1 ] || [ $$caught = 0 ] || [ $$errors != $$caught ] || ! grep -q '^BENCH PASS$$' $(CLOSING_LOG); then \
	  echo "catch-closing-mutant: the workload run failed with exit $$status, but not on a_read_closed of u_bank1_slice2 alone ($$caught of $$errors errors)"; \
	  exit 1; \
	fi; \
	echo "catch-closing-mutant: a_read_closed of u_bank1_slice2 failed $$caught times on the mutant, as it should"

# Reset pins behind each synchronizer's test mux, the latest release at them and their recovery and
# removal slack, in func on the routed layout. Only the core reset has an arrival limit.
RESET_DIR = $(CHECKS_DIR)/reset
RESET_SOURCE = $(BUILD)/final/$(DESIGN_NAME).def
RESET_DOMAINS = core eth reg
RESET_ARRIVAL_LIMIT = 5
RESET_CORNERS = slow fast
RESET_EXTRA_SDC =
RESET_LIBS_slow = $(SLOW_LIB_FILES)
RESET_LIBS_fast = $(FAST_LIB_FILES)
RESET_RULES_slow = max
RESET_RULES_fast = min

.PHONY: check-reset-report check-reset-report-bad

check-reset-report:
	@[ -f "$(RESET_SOURCE)" ] || { echo "reset report: no routed layout $(RESET_SOURCE)"; exit 1; }
	rm -rf $(RESET_DIR) && mkdir -p $(RESET_DIR)
	@$(foreach corner,$(RESET_CORNERS),echo "reset report: $(corner) corner"; \
	  env CHECK_DEF=$(RESET_SOURCE) CHECK_CORNER=$(corner) CHECK_RC_RULES=$(RC_RULES).$(RESET_RULES_$(corner)).calibre \
	    CHECK_SPEF=$(RESET_DIR)/$(corner).spef \
	    $(call check_layout,checks/clock_parasitics.tcl,$(RESET_DIR)/parasitics_$(corner).log); \
	  env CHECK_DEF=$(RESET_SOURCE) CHECK_CORNER=$(corner) CHECK_LIBS="$(RESET_LIBS_$(corner)) $(SRAM_LIBS)" \
	    CHECK_SPEF=$(RESET_DIR)/$(corner).spef CHECK_SDC="constraints/func.sdc $(RESET_EXTRA_SDC)" \
	    CHECK_FIGURES=$(RESET_DIR)/$(corner).figures RESET_DOMAINS="$(RESET_DOMAINS)" \
	    $(call check_layout,checks/reset_report.tcl,$(RESET_DIR)/$(corner).log);)
	python3 checks/reset_summary.py --layout $(RESET_SOURCE) --domains "$(RESET_DOMAINS)" \
	  --corners "$(RESET_CORNERS)" --arrival-corner slow --arrival-limit core=$(RESET_ARRIVAL_LIMIT) \
	  --output $(RESET_DIR)/reset_report.txt $(foreach corner,$(RESET_CORNERS),$(RESET_DIR)/$(corner).figures)

# the same layout against a core arrival limit of 1 ns, below the tree's own delay
RESET_BAD_DIR = $(CHECKS_DIR)/reset_bad

check-reset-report-bad:
	@mkdir -p $(CHECKS_DIR)
	@if $(MAKE) --no-print-directory check-reset-report RESET_ARRIVAL_LIMIT=1 RESET_DIR=$(RESET_BAD_DIR) \
	    > $(RESET_BAD_DIR).log 2>&1; then \
	  echo "the reset report passed a core reset arrival over 1 ns"; exit 1; fi
	@grep -E '^reset report: ' $(RESET_BAD_DIR).log
	@grep -q -E '^reset report: core reset arrives [0-9.]+ ns after .* over the limit of 1 ns' $(RESET_BAD_DIR).log \
	  || { echo "the reset report failed, but not on the core arrival"; exit 1; }
	@echo "the reset report rejected the core arrival over 1 ns, as it should"
