# Command lines of the team's tools, included by the Makefile. Nothing outside this folder names them.

SYNTHESIS_VERSION = gatesyn --version
LAYOUT_VERSION = laypnr -version
EQUIVALENCE_VERSION = eqcheck --version
SIMULATOR_VERSION = poppy --version

# synthesis: $(1) netlist, $(2) stage folder, $(3) report folder, $(4) log
define synthesize
	env SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(DESIGN_NAME) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(FLOW_SDC) \
	  SYNTH_CELL_LIB="$(SLOW_LIB_FILES)" SYNTH_MACRO_LIBS="$(SRAM_LIBS)" \
	  SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEF=$(SC_LEF) SYNTH_MACRO_LEFS="$(SRAM_LEFS)" \
	  SYNTH_DONT_USE="$(DONT_USE_CELLS)" SYNTH_PARAMETERS="$(PARAMETERS)" SYNTH_NETLIST=$(1) SYNTH_STAGES=$(2) SYNTH_REPORTS=$(3) \
	  gatesyn tools/synth.tcl > $(4) 2>&1 || { tail -20 $(4); exit 1; }
endef

# the routing stages hold each clock net to its length by the place-and-route tool's own command
export ROUTE_PRIORITY_SCRIPT = tools/route_priority.tcl

# one layout stage: $(1) script, $(2) input, $(3) output, $(4) log
define layout
	env STAGE_INPUT=$(2) STAGE_OUTPUT=$(3) laypnr -threads $(THREADS) -exit $(1) > $(4) 2>&1 || { tail -20 $(4); exit 1; }
	@if grep -E 'STA-0(351|352|353|354|355|356|357|358|359|360|361|362|363|364|365|366|367)|STA-04[67][0-9]' $(4); then \
	  echo "$(4): a constraint matches nothing"; exit 1; fi
endef

# equivalence of the RTL and a layout netlist, in the real folder $(1) with its inputs in $(1)/in
define equivalence
	gatesyn ref --top $(DESIGN_NAME) $(foreach lib,$(SLOW_LIB_FILES) $(SRAM_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(1)/in/ref.found -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN_NAME)'" \
	  "verilog_design2_top: '$(DESIGN_NAME)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIB_FILES) $(SRAM_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: [clk_core, clk_eth, clk_reg, clk_scan]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "ignored_cells: [$(TAP_CELL_NAME)]" \
	  "hints: ['in/stages']" \
	  "report_json: 'report.json'" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1200" > $(1)/job.yaml
	cd $(1) && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -30 eqcheck.log; exit 1; }
	tail -5 $(1)/eqcheck.log
endef

# every tool that the flow calls must be installed
check-tools:
	@for tool in signoff gatesyn laypnr eqcheck poppy; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
