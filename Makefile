# the thread count of the release's build, whose settings the SRAM budget checks; every stage reads the count
# and runs again at another one
THREADS ?= 8
.DEFAULT_GOAL := all
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export THREADS FLOW_HOME PDK_ROOT

include flow/config.mk

comma := ,
space := $(subst ,, )

BUILD ?= build/flow
PARAMETERS ?=
LOGS = $(BUILD)/logs
STAMPS = $(BUILD)/stamps
DESIGN_JSON = design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
export FLOW_SDC = $(CURDIR)/constraints/flow.sdc
export VIEWS_DIR = $(CURDIR)/$(BUILD)/views
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(VIEWS_DIR)/$(name)_TT_1p8V_25C.lib)
SRAM_LEFS = $(foreach name,$(SRAM_NAMES),$(VIEWS_DIR)/$(name).lef)
NETLIST = $(BUILD)/synth/$(DESIGN_NAME).v
PLACED_DEF = $(BUILD)/9_spares.def

include tools/tools.mk
include tools/checks.mk
include model/model.mk
include tools/occ.mk
include tools/capture.mk
include tools/sram_budget.mk
include doc/doc.mk
include tb/mutants.mk
include scripts/power.mk
include scripts/sram_views.mk

PYTHON_EXE ?= python3

.PHONY: start pin-table neck-cut check-supply-pins all synth floorplan place route-trial final signoff picture units ci-flow equivalence early check-floorplan check-floorplan-bad check-tools ci report clean FORCE
all: place

# A stage is redone when the content of its inputs changes: each stamp holds their hashes and is rewritten
# only when these differ.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run-time views of the memories
$(STAMPS)/views: FORCE flow/views.py $(TECH_LEF_SOURCE) $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_TT_1p8V_25C.lib $(SRAM_DIR)/lef/$(name).lef)
	$(stamp)
$(SRAM_LIBS) $(SRAM_LEFS) $(TECH_LEF) &: $(STAMPS)/views
	python3 flow/views.py $(VIEWS_DIR) $(TECH_LEF_SOURCE) $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_TT_1p8V_25C.lib $(SRAM_DIR)/lef/$(name).lef)

# synthesis, with top parameters given on the command line (PARAMETERS="TABLE_DEPTH=32") kept in the build,
# and the placement density and thread count, which give another layout of the same sources
$(BUILD)/parameters: FORCE
	@mkdir -p $(@D)
	@echo '$(PARAMETERS) PLACE_DENSITY=$(PLACE_DENSITY) THREADS=$(THREADS)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(STAMPS)/synth: FORCE $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl tools/tools.mk flow/config.mk \
    $(wildcard constraints/*.sdc) $(SRAM_LIBS) $(SRAM_LEFS) $(TECH_LEF) $(BUILD)/parameters
	$(stamp)
$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(LOGS) $(BUILD)/synth/reports
	rm -rf $(BUILD)/synth/stages
	$(call synthesize,$@,$(BUILD)/synth/stages,$(BUILD)/synth/reports,$(LOGS)/synth.log)
	grep -h 'FLOW-040' $(LOGS)/synth.log
synth: $(NETLIST)

# layout stages, each from the database of the one before, and each laid out again when the build's
# parameters change, since a synthesis at other settings can give the same netlist
LAYOUT_COMMON = flow/setup.tcl flow/config.mk tools/tools.mk $(wildcard constraints/*.sdc) $(BUILD)/parameters

$(STAMPS)/1_floorplan: FORCE $(NETLIST) flow/floorplan.tcl $(SRAM_LEFS) $(SRAM_LIBS) $(TECH_LEF) $(LAYOUT_COMMON)
	$(stamp)
$(BUILD)/1_floorplan.odb: $(STAMPS)/1_floorplan
	@mkdir -p $(LOGS)
	$(call layout,flow/floorplan.tcl,$(NETLIST),$@,$(LOGS)/1_floorplan.log)

$(STAMPS)/2_macros: FORCE $(BUILD)/1_floorplan.odb flow/macros.tcl flow/rows.tcl $(LAYOUT_COMMON)
	$(stamp)
$(BUILD)/2_macros.odb: $(STAMPS)/2_macros
	$(call layout,flow/macros.tcl,$(BUILD)/1_floorplan.odb,$@,$(LOGS)/2_macros.log)

$(STAMPS)/3_pins: FORCE $(BUILD)/2_macros.odb flow/pins.tcl $(PIN_TABLE) $(LAYOUT_COMMON)
	$(stamp)
$(BUILD)/3_pins.odb: $(STAMPS)/3_pins
	$(call layout,flow/pins.tcl,$(BUILD)/2_macros.odb,$@,$(LOGS)/3_pins.log)

$(STAMPS)/4_pdn: FORCE $(BUILD)/3_pins.odb flow/pdn.tcl flow/rows.tcl $(LAYOUT_COMMON)
	$(stamp)
$(BUILD)/4_pdn.odb: $(STAMPS)/4_pdn
	$(call layout,flow/pdn.tcl,$(BUILD)/3_pins.odb,$@,$(LOGS)/4_pdn.log)

$(STAMPS)/5_scan: FORCE $(BUILD)/4_pdn.odb flow/scan.tcl $(LAYOUT_COMMON)
	$(stamp)
$(BUILD)/5_scan.odb: $(STAMPS)/5_scan
	SCAN_STEP=replace $(call layout,flow/scan.tcl,$(BUILD)/4_pdn.odb,$@,$(LOGS)/5_scan.log)

$(STAMPS)/6_global: FORCE $(BUILD)/5_scan.odb flow/place.tcl flow/rows.tcl $(LAYOUT_COMMON)
	$(stamp)
$(BUILD)/6_global.odb: $(STAMPS)/6_global
	PLACE_STEP=global $(call layout,flow/place.tcl,$(BUILD)/5_scan.odb,$@,$(LOGS)/6_global.log)

$(STAMPS)/7_stitch: FORCE $(BUILD)/6_global.odb flow/scan.tcl $(LAYOUT_COMMON)
	$(stamp)
$(BUILD)/7_stitch.odb: $(STAMPS)/7_stitch
	SCAN_STEP=stitch $(call layout,flow/scan.tcl,$(BUILD)/6_global.odb,$@,$(LOGS)/7_stitch.log)

$(STAMPS)/7_resets: FORCE $(BUILD)/7_stitch.odb flow/resets.tcl $(LAYOUT_COMMON)
	$(stamp)
$(BUILD)/7_resets.odb: $(STAMPS)/7_resets
	$(call layout,flow/resets.tcl,$(BUILD)/7_stitch.odb,$@,$(LOGS)/7_resets.log)

$(STAMPS)/8_place: FORCE $(BUILD)/7_resets.odb flow/place.tcl $(LAYOUT_COMMON)
	$(stamp)
$(BUILD)/8_place.odb: $(STAMPS)/8_place
	PLACE_STEP=detail $(call layout,flow/place.tcl,$(BUILD)/7_resets.odb,$@,$(LOGS)/8_place.log)

$(STAMPS)/9_repair: FORCE $(BUILD)/8_place.odb flow/place.tcl $(LAYOUT_COMMON)
	$(stamp)
$(BUILD)/9_repair.odb: $(STAMPS)/9_repair
	PLACE_STEP=repair $(call layout,flow/place.tcl,$(BUILD)/8_place.odb,$@,$(LOGS)/9_repair.log)

$(STAMPS)/9_spares: FORCE $(BUILD)/9_repair.odb flow/spares.tcl $(LAYOUT_COMMON)
	$(stamp)
$(BUILD)/9_spares.odb: $(STAMPS)/9_spares
	$(call layout,flow/spares.tcl,$(BUILD)/9_repair.odb,$@,$(LOGS)/9_spares.log)

$(STAMPS)/10_clock: FORCE $(BUILD)/9_spares.odb flow/clock.tcl $(LAYOUT_COMMON)
	$(stamp)
$(BUILD)/10_clock.odb: $(STAMPS)/10_clock
	$(call layout,flow/clock.tcl,$(BUILD)/9_spares.odb,$@,$(LOGS)/10_clock.log)

$(STAMPS)/11_clock_repair: FORCE $(BUILD)/10_clock.odb flow/clock_repair.tcl $(LAYOUT_COMMON)
	$(stamp)
$(BUILD)/11_clock_repair.odb: $(STAMPS)/11_clock_repair
	$(call layout,flow/clock_repair.tcl,$(BUILD)/10_clock.odb,$@,$(LOGS)/11_clock_repair.log)

$(STAMPS)/12_global_route: FORCE $(BUILD)/11_clock_repair.odb flow/route.tcl flow/rows.tcl flow/antenna.tcl $(ROUTE_PRIORITY_SCRIPT) $(LAYOUT_COMMON)
	$(stamp)
$(BUILD)/12_global_route.odb: $(STAMPS)/12_global_route
	ROUTE_STEP=global $(call layout,flow/route.tcl,$(BUILD)/11_clock_repair.odb,$@,$(LOGS)/12_global_route.log)

$(STAMPS)/13_route: FORCE $(BUILD)/12_global_route.odb flow/route.tcl $(ROUTE_PRIORITY_SCRIPT) $(LAYOUT_COMMON)
	$(stamp)
$(BUILD)/13_route.odb: $(STAMPS)/13_route
	ROUTE_STEP=detail $(call layout,flow/route.tcl,$(BUILD)/12_global_route.odb,$@,$(LOGS)/13_route.log)

# the ECO stage holds each net that it routes again over the slew or load limit to its length
export NET_LENGTH_SCRIPT = tools/net_length.tcl
$(STAMPS)/13_eco: FORCE $(BUILD)/13_route.odb flow/eco.tcl flow/antenna.tcl $(ROUTE_PRIORITY_SCRIPT) $(NET_LENGTH_SCRIPT) $(LAYOUT_COMMON) $(wildcard constraints/*.sdc)
	$(stamp)
$(BUILD)/13_eco.odb: $(STAMPS)/13_eco
	$(call layout,flow/eco.tcl,$(BUILD)/13_route.odb,$@,$(LOGS)/13_eco.log)

# The open router's antenna check reads a macro's met3 pins otherwise than the place-and-route tool's and
# is the one that sign-off runs. It lists the nets that it fails on the ECO's layout, the antenna stage
# routes them again, and the check must then pass.
export NET_LAYERS_SCRIPT = tools/net_layers.tcl
ANTENNA_LEFS = $(TECH_LEF_SOURCE) $(SC_LEF) $(SRAM_LEFS)
define open_antenna_check
	env ANTENNA_LEFS="$(ANTENNA_LEFS)" ANTENNA_DEF=$(1) ANTENNA_REPORT=$(2) ANTENNA_NETS=$(3) \
	  openroad -no_splash -no_init -threads 1 -exit flow/antenna_nets.tcl > $(4) 2>&1 || { tail -20 $(4); exit 1; }
	@grep '^antenna nets: ' $(4)
endef
$(STAMPS)/13_antenna_nets: FORCE $(BUILD)/13_eco.odb flow/antenna_nets.tcl
	$(stamp)
$(BUILD)/13_antenna_nets.txt: $(STAMPS)/13_antenna_nets
	@mkdir -p $(BUILD)/reports
	$(call open_antenna_check,$(BUILD)/13_eco.def,$(BUILD)/reports/13_eco_open_antenna.rpt,$@,$(LOGS)/13_antenna_nets.log)
$(STAMPS)/13_antenna: FORCE $(BUILD)/13_eco.odb $(BUILD)/13_antenna_nets.txt flow/antenna_eco.tcl $(NET_LAYERS_SCRIPT) \
    $(LAYOUT_COMMON)
	$(stamp)
$(BUILD)/13_antenna.odb: $(STAMPS)/13_antenna
	ANTENNA_NETS=$(BUILD)/13_antenna_nets.txt $(call layout,flow/antenna_eco.tcl,$(BUILD)/13_eco.odb,$@,$(LOGS)/13_antenna.log)
	$(call open_antenna_check,$(BUILD)/13_antenna.def,$(BUILD)/reports/13_antenna_open_antenna.rpt,$(BUILD)/13_antenna_left.txt,$(LOGS)/13_antenna_check.log)
	@if [ -s $(BUILD)/13_antenna_left.txt ]; then \
	  echo "$@: the open router's antenna check still fails $$(wc -l < $(BUILD)/13_antenna_left.txt) nets"; rm -f $@; exit 1; fi

$(STAMPS)/14_fill: FORCE $(BUILD)/13_antenna.odb flow/route.tcl $(ROUTE_PRIORITY_SCRIPT) $(LAYOUT_COMMON)
	$(stamp)
$(BUILD)/14_fill.odb: $(STAMPS)/14_fill
	ROUTE_STEP=fill $(call layout,flow/route.tcl,$(BUILD)/13_antenna.odb,$@,$(LOGS)/14_fill.log)

# the layout that sign-off reads: the filled DEF and its GDS, with the cells and macros streamed in
FINAL = $(BUILD)/final/$(DESIGN_NAME)
CELL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)
$(FINAL).gds: $(BUILD)/14_fill.odb scripts/stream_gds.py
	@mkdir -p $(@D)
	cp $(BUILD)/14_fill.def $(FINAL).def
	$(PYTHON_EXE) scripts/stream_gds.py --def $(FINAL).def --lef $(TECH_LEF) --lef $(SC_LEF) \
	  $(foreach lef,$(SRAM_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS) $(SRAM_GDS),--gds $(gds)) \
	  --layers $(PLATFORM_DIR)/sky130hd.lyt --output $@ > $(LOGS)/stream.log 2>&1 || { tail -20 $(LOGS)/stream.log; exit 1; }
final: $(FINAL).gds

# Release 2.0's layout, rebuilt from its commit at the thread count of its record, is the start of the
# frozen check. A rebuild that differs from the recorded DEF stops the run.
START = build/release_2_0
START_COMMIT = fb57d9d
START_SHA256 = c62c9cb2eb1a7cf86ce33d02abb82ff70db66ffbd6ee5e31a44fdfcc594a8cc2
$(START)/$(DESIGN_NAME).def:
	rm -rf $(START) && mkdir -p $(START)/src
	git archive $(START_COMMIT) | tar -x -C $(START)/src
	cd $(START)/src && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) final THREADS=8 > ../build.log 2>&1 || { tail -20 ../build.log; exit 1; }
	echo "$(START_SHA256)  $(START)/src/build/flow/final/$(DESIGN_NAME).def" | sha256sum -c
	cp $(START)/src/build/flow/final/$(DESIGN_NAME).def $@
start: $(START)/$(DESIGN_NAME).def

# the pin table, made from release 2.0's pins
pin-table: $(START)/$(DESIGN_NAME).def
	python3 scripts/pin_table.py $< --source "the final DEF of release 2.0 (commit $(START_COMMIT))" --output $(PIN_TABLE)

# The frozen check compares the signal pins. The supply pins' shapes at the west and east edges, where
# the top level meets the met5 straps, must be release 2.0's too; the short straps inside the block that
# join a macro's supply are not compared.
SUPPLY_PINS = build/checks/supply_pins
check-supply-pins: $(START)/$(DESIGN_NAME).def
	@mkdir -p $(SUPPLY_PINS)
	python3 scripts/pin_table.py --supply $< --source "release 2.0" --output $(SUPPLY_PINS)/start.csv
	python3 scripts/pin_table.py --supply $(FINAL).def --source "$(FINAL).def" --output $(SUPPLY_PINS)/final.csv
	@for table in start final; do \
	  awk -F, 'NR > 2 && ($$3 == 0 || $$5 == $(DIE_WIDTH))' $(SUPPLY_PINS)/$$table.csv > $(SUPPLY_PINS)/$$table.txt; \
	done
	@test -s $(SUPPLY_PINS)/start.txt || { echo "supply pins: no edge shape in release 2.0's table"; exit 1; }
	@diff $(SUPPLY_PINS)/start.txt $(SUPPLY_PINS)/final.txt > $(SUPPLY_PINS)/diff.txt \
	  || { head -6 $(SUPPLY_PINS)/diff.txt; echo "supply pins: $(FINAL).def differs from release 2.0"; exit 1; }
	@echo "supply pins: the shapes of $(FINAL).def are release 2.0's"
	@sed '/+ LAYER met5 ( -\?[0-9]* 440900 ) ( -\?[0-9]* 445900 )/d' $(FINAL).def > $(SUPPLY_PINS)/cut.def
	@python3 scripts/pin_table.py --supply $(SUPPLY_PINS)/cut.def --source "$(FINAL).def less one strap" --output $(SUPPLY_PINS)/cut.csv
	@awk -F, 'NR > 2 && ($$3 == 0 || $$5 == $(DIE_WIDTH))' $(SUPPLY_PINS)/cut.csv > $(SUPPLY_PINS)/cut.txt
	@if diff -q $(SUPPLY_PINS)/start.txt $(SUPPLY_PINS)/cut.txt > /dev/null; then \
	  echo "supply pins: a layout with one met5 strap and its edge pins removed compares equal"; exit 1; fi
	@echo "supply pins: a layout with one met5 strap and its edge pins removed differs, as it should"

# The sign-off's sdc check reads the macros' early check derate of 0.90 as help. It raises every hold
# requirement only while each hold value of the views is negative, which this target checks in the views
# that the sign-off reads.
SRAM_HOLD_CASES = tests/cases/sram_hold
.PHONY: check-sram-hold check-sram-hold-bad
check-sram-hold:
	python3 scripts/sram_hold_sign.py $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_TT_1p8V_25C.lib)

check-sram-hold-bad:
	@python3 scripts/sram_hold_sign.py $(SRAM_HOLD_CASES)/negative.lib || { echo "sram hold: failed the negative case"; exit 1; }
	@for case in positive unparsed; do \
	  if python3 scripts/sram_hold_sign.py $(SRAM_HOLD_CASES)/$$case.lib; then echo "sram hold: passed $$case.lib"; exit 1; fi; \
	done
	@echo "sram hold: rejected the positive and the unparsed hold value, as it should"

# the budget's tightest rows for the integration notes and its full table for the run record, from the last
# make sram-budget
.PHONY: sram-budget-doc
sram-budget-doc:
	@test -s $(SRAM_BUDGET_DIR)/budget.csv || { echo "sram budget doc: no $(SRAM_BUDGET_DIR)/budget.csv; run make sram-budget"; exit 1; }
	python3 scripts/sram_budget_doc.py --csv $(SRAM_BUDGET_DIR)/budget.csv --slew-index-end 0.04 \
	  --layout "the final DEF of release 2.5 (sha256 $(shell echo $(SRAM_BUDGET_DEF_SHA256) | cut -c1-12)...)" --output doc/sram_budget.rst
	cp $(SRAM_BUDGET_DIR)/budget.txt runs/sram_budget.txt

# SIGNOFF_OPTIONS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_OPTIONS ?=
# the sign-off command, then the project's own checks
signoff: $(FINAL).gds $(START)/$(DESIGN_NAME).def
	echo "$(START_SHA256)  $(START)/$(DESIGN_NAME).def" | sha256sum -c
	@if echo "$(START_SHA256)  $(FINAL).def" | sha256sum -c --status; then \
	  echo "$(FINAL).def is release 2.0's layout, not a layout of this flow"; exit 1; fi
	@status=0; \
	signoff run signoff/$(DESIGN_NAME).toml -j $(THREADS) $(SIGNOFF_OPTIONS) || status=1; \
	for target in checks check-sram-hold check-sram-hold-bad sram-budget sram-budget-bad check-occ-gate check-occ-rtl check-occ-module check-occ-park check-capture-macros check-reset-report check-reset-report-bad check-supply-pins check-floorplan check-spares mutants-answered catch-reg-clock-mutant catch-closing-mutant; do \
	  $(MAKE) --no-print-directory $$target || { echo "make $$target failed"; status=1; }; \
	done; \
	exit $$status

# The kept flow beside the same flow at placement density targets 0.02 lower and higher, each built to its
# final layout in a folder of its own. Each layout is judged by the sign-off's logic, timing, layout and
# decks groups and by the clock report at a tighter insertion bar. Global-route overflow is printed and not
# judged: the routing stage's routes count against the adjusted capacity, the ECO's incremental routes
# against the raw one, so the two sets of figures are never compared.
PERTURBED_DENSITIES = 0.58 0.62
ROBUSTNESS = build/robustness
ROBUSTNESS_LAYOUTS = kept $(foreach density,$(PERTURBED_DENSITIES),perturbed_$(density))
ROBUSTNESS_INSERTION_LIMIT = 3.7
ROBUSTNESS_GROUPS = logic,timing,layout,decks
# the checks of those groups, each of which must be in a run's report
ROBUSTNESS_CHECKS = size equiv rtl structure crossings frozen placement macros grid routing antenna power ir \
  drc lvs corners parasitics slack clocks electrical sdc constrained exceptions
robustness_build = $(if $(filter kept,$(1)),build/flow,build/$(1))
robustness_density = $(if $(filter perturbed_%,$(1)),PLACE_DENSITY=$(patsubst perturbed_%,%,$(1)))

.PHONY: robustness robustness-layout robustness-summary robustness-bad

# The three flows run side by side, each make at THREADS. The sign-off runs and clock reports then run one
# at a time, and every layout is judged even after another has failed.
robustness:
	@mkdir -p $(ROBUSTNESS)
	@rm -f $(foreach name,$(ROBUSTNESS_LAYOUTS),$(ROBUSTNESS)/$(name).build.status $(ROBUSTNESS)/$(name).row)
	@echo "robustness: building $(ROBUSTNESS_LAYOUTS), logs in $(ROBUSTNESS)/*.build.log"
	@$(foreach name,$(ROBUSTNESS_LAYOUTS),{ \
	  $(MAKE) --no-print-directory BUILD=$(call robustness_build,$(name)) $(call robustness_density,$(name)) \
	    $(call robustness_build,$(name))/final/$(DESIGN_NAME).gds > $(ROBUSTNESS)/$(name).build.log 2>&1; \
	  echo $$? > $(ROBUSTNESS)/$(name).build.status; } & ) wait
	@status=0; \
	for name in $(ROBUSTNESS_LAYOUTS); do \
	  if [ "$$(cat $(ROBUSTNESS)/$$name.build.status 2>/dev/null)" != 0 ]; then \
	    tail -5 $(ROBUSTNESS)/$$name.build.log; echo "robustness $$name: the flow failed"; \
	    printf '%-16s %-9s %-6s %-13s %-38s %s\n' $$name "no flow" - - - - > $(ROBUSTNESS)/$$name.row; \
	    status=1; continue; \
	  fi; \
	  $(MAKE) --no-print-directory robustness-layout ROBUSTNESS_NAME=$$name || status=1; \
	done; \
	$(MAKE) --no-print-directory robustness-summary || status=1; \
	exit $$status

# one layout already built: sign-off, the inputs that it read, overflow and the clock report
ROBUSTNESS_NAME =
ROBUSTNESS_BUILD = $(call robustness_build,$(ROBUSTNESS_NAME))
ROBUSTNESS_OUT = $(ROBUSTNESS)/$(ROBUSTNESS_NAME)
ROBUSTNESS_FILES = $(ROBUSTNESS_BUILD)/final/$(DESIGN_NAME).def $(ROBUSTNESS_BUILD)/final/$(DESIGN_NAME).gds \
  $(ROBUSTNESS_BUILD)/synth/$(DESIGN_NAME).v $(foreach name,$(SRAM_NAMES),$(ROBUSTNESS_BUILD)/views/$(name).lef)
robustness-layout:
	@test -n "$(ROBUSTNESS_NAME)" || { echo "robustness: give ROBUSTNESS_NAME, one of $(ROBUSTNESS_LAYOUTS)"; exit 1; }
	@mkdir -p $(ROBUSTNESS)
	@rm -f $(ROBUSTNESS_OUT).row
	@status=0; signoff=pass; clock=pass; name=$(ROBUSTNESS_NAME); \
	echo "robustness $$name: signoff run on $(ROBUSTNESS_BUILD), logs in $(ROBUSTNESS_OUT)"; \
	signoff run signoff/$(DESIGN_NAME).toml -j $(THREADS) --only $(ROBUSTNESS_GROUPS) --out $(ROBUSTNESS_OUT) \
	  -D build=$(ROBUSTNESS_BUILD) > $(ROBUSTNESS_OUT).signoff.log 2>&1 || signoff=FAIL; \
	grep -E '^(FAIL|ERROR|OPEN|SIGNOFF) ' $(ROBUSTNESS_OUT).signoff.log | sed "s/^/robustness $$name: /"; \
	python3 scripts/robustness_check.py inputs $(ROBUSTNESS_OUT)/report.json $(ROBUSTNESS_FILES) || signoff=FAIL; \
	python3 scripts/robustness_check.py checks $(ROBUSTNESS_OUT)/report.json --expect $(ROBUSTNESS_CHECKS) || signoff=FAIL; \
	\
	routes=unread; increments=unread; \
	if [ -r $(ROBUSTNESS_BUILD)/logs/12_global_route.log ]; then \
	  grep -h '^route: .* route overflow ' $(ROBUSTNESS_BUILD)/logs/12_global_route.log \
	    | sed "s/^/robustness $$name: adjusted capacity: /"; \
	  routes=$$(sed -n 's/^route: \(.*\) route overflow \([0-9]*\) tracks.*/\1 \2/p' $(ROBUSTNESS_BUILD)/logs/12_global_route.log \
	    | paste -s -d, - | sed 's/,/, /g'); \
	fi; \
	if [ -z "$$routes" ] || [ "$$routes" = unread ]; then \
	  echo "robustness $$name: no route overflow line in $(ROBUSTNESS_BUILD)/logs/12_global_route.log"; routes=unread; status=1; fi; \
	if [ -r $(ROBUSTNESS_BUILD)/logs/13_eco.log ]; then \
	  grep -h '^eco: global route ' $(ROBUSTNESS_BUILD)/logs/13_eco.log | sed "s/^/robustness $$name: raw capacity: /"; \
	  increments=$$(sed -n 's/^eco: global route \(.*\): overflow \([0-9]*\) tracks.*/\1 \2/p' $(ROBUSTNESS_BUILD)/logs/13_eco.log \
	    | paste -s -d, - | sed 's/,/, /g'); \
	  increments=$${increments:-none}; \
	else \
	  echo "robustness $$name: no $(ROBUSTNESS_BUILD)/logs/13_eco.log"; status=1; \
	fi; \
	\
	$(MAKE) --no-print-directory check-clock-report BUILD=$(ROBUSTNESS_BUILD) CHECKS_DIR=$(ROBUSTNESS_OUT)/checks \
	  CLOCK_INSERTION_LIMIT=$(ROBUSTNESS_INSERTION_LIMIT) > $(ROBUSTNESS_OUT).clock.log 2>&1 \
	  || { tail -5 $(ROBUSTNESS_OUT).clock.log; clock=FAIL; }; \
	grep -h '^tree ' $(ROBUSTNESS_OUT)/checks/clock_report.txt 2>/dev/null | sed "s/^/robustness $$name: /"; \
	\
	def=missing; \
	if [ -r $(ROBUSTNESS_BUILD)/final/$(DESIGN_NAME).def ]; then \
	  def=$$(sha256sum < $(ROBUSTNESS_BUILD)/final/$(DESIGN_NAME).def | cut -c1-12); fi; \
	printf '%-16s %-9s %-6s %-13s %-38s %s\n' $$name $$signoff $$clock $$def "$$routes" "$$increments" \
	  > $(ROBUSTNESS_OUT).row; \
	if [ $$signoff != pass ] || [ $$clock != pass ]; then status=1; fi; \
	exit $$status

robustness-summary:
	@printf '%-16s %-9s %-6s %-13s %-38s %s\n' layout sign-off clock "DEF sha256" \
	  "routing stage (adjusted capacity)" "ECO (raw capacity)"
	@status=0; \
	for name in $(ROBUSTNESS_LAYOUTS); do \
	  cat $(ROBUSTNESS)/$$name.row 2>/dev/null || { echo "$$name: not judged"; status=1; continue; }; \
	  { grep -q "^$$name  *pass  *pass " $(ROBUSTNESS)/$$name.row && ! grep -q unread $(ROBUSTNESS)/$$name.row; } || status=1; \
	done; \
	for name in $(ROBUSTNESS_LAYOUTS); do \
	  if [ -r $(ROBUSTNESS)/$$name/checks/clock_report.txt ]; then \
	    grep -h '^tree ' $(ROBUSTNESS)/$$name/checks/clock_report.txt | sed "s/^/$$name: /"; \
	  else \
	    echo "$$name: no clock report"; \
	  fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "robustness: FAILED"; else echo "robustness: every layout passed"; fi; \
	exit $$status

# The check of what a run read must reject the kept run's report set against a perturbed layout's DEF, as
# the report stands (the DEF is not among its inputs) and with the kept DEF's entry renamed to that DEF (the
# content under that path is another layout's). The check of the statuses must reject the report with its
# first check open, and a missing report.
ROBUSTNESS_BAD = $(ROBUSTNESS)/bad
ROBUSTNESS_BAD_REPORT = $(ROBUSTNESS)/kept/report.json
ROBUSTNESS_BAD_DEF = build/perturbed_0.58/final/$(DESIGN_NAME).def

# one bad case: $(1) name, $(2) the script's arguments, $(3) the fault that it must print
define robustness_rejects
	@if python3 scripts/robustness_check.py $(2) > $(ROBUSTNESS_BAD)/$(1).log 2>&1; then \
	  cat $(ROBUSTNESS_BAD)/$(1).log; echo "robustness_check.py passed the $(1) case"; exit 1; fi
	@sed 's/^/$(1): /' $(ROBUSTNESS_BAD)/$(1).log
	@grep -q -E '$(3)' $(ROBUSTNESS_BAD)/$(1).log || { echo "robustness_check.py rejected the $(1) case for another reason"; exit 1; }
endef

robustness-bad:
	@rm -rf $(ROBUSTNESS_BAD) && mkdir -p $(ROBUSTNESS_BAD)
	@test -s $(ROBUSTNESS_BAD_REPORT) || { echo "robustness: no $(ROBUSTNESS_BAD_REPORT)"; exit 1; }
	@test -s $(ROBUSTNESS_BAD_DEF) || { echo "robustness: no $(ROBUSTNESS_BAD_DEF)"; exit 1; }
	sed 's|"$(call robustness_build,kept)/final/$(DESIGN_NAME).def":|"$(ROBUSTNESS_BAD_DEF)":|' $(ROBUSTNESS_BAD_REPORT) > $(ROBUSTNESS_BAD)/renamed.json
	@grep -q '"$(ROBUSTNESS_BAD_DEF)":' $(ROBUSTNESS_BAD)/renamed.json || { echo "robustness: the kept DEF's entry was not renamed"; exit 1; }
	sed '0,/"status": "pass"/s//"status": "open"/' $(ROBUSTNESS_BAD_REPORT) > $(ROBUSTNESS_BAD)/open.json
	@grep -q '"status": "open"' $(ROBUSTNESS_BAD)/open.json || { echo "robustness: no check was opened"; exit 1; }
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); del r["checks"]["antenna"]; json.dump(r, open(sys.argv[2], "w"))' \
	  $(ROBUSTNESS_BAD_REPORT) $(ROBUSTNESS_BAD)/dropped.json
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); c = r["checks"]["antenna"]; c["status"] = "n/a"; c["items"] = []; c["notes"] = ["nothing to judge"]; json.dump(r, open(sys.argv[2], "w"))' \
	  $(ROBUSTNESS_BAD_REPORT) $(ROBUSTNESS_BAD)/inapplicable.json
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); c = r["checks"]["antenna"]; c["status"] = "open"; c["items"][0].update(status="fail", pending=sys.argv[3]); json.dump(r, open(sys.argv[2], "w"))' \
	  $(ROBUSTNESS_BAD_REPORT) $(ROBUSTNESS_BAD)/pending.json "a miss of the design"
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); c = r["checks"]["antenna"]; c["status"] = "open"; c["items"][0].update(status="fail", pending=sys.argv[3]); json.dump(r, open(sys.argv[2], "w"))' \
	  $(ROBUSTNESS_BAD_REPORT) $(ROBUSTNESS_BAD)/tool.json "tool: a miss of the sign-off"
	@python3 scripts/robustness_check.py checks $(ROBUSTNESS_BAD)/tool.json --expect $(ROBUSTNESS_CHECKS) > $(ROBUSTNESS_BAD)/tool.log 2>&1 \
	  || { cat $(ROBUSTNESS_BAD)/tool.log; echo "robustness_check.py failed a check open under a tool row"; exit 1; }
	@sed 's/^/tool: /' $(ROBUSTNESS_BAD)/tool.log
	$(call robustness_rejects,absent,inputs $(ROBUSTNESS_BAD_REPORT) $(ROBUSTNESS_BAD_DEF),is not among the run.s inputs)
	$(call robustness_rejects,renamed,inputs $(ROBUSTNESS_BAD)/renamed.json $(ROBUSTNESS_BAD_DEF),the run read [0-9a-f]{12}$(comma) the file is [0-9a-f]{12})
	$(call robustness_rejects,open,checks $(ROBUSTNESS_BAD)/open.json,: open$(comma) [0-9]+ of [0-9]+ items passed)
	$(call robustness_rejects,missing,checks $(ROBUSTNESS_BAD)/missing.json,No such file)
	$(call robustness_rejects,dropped,checks $(ROBUSTNESS_BAD)/dropped.json --expect $(ROBUSTNESS_CHECKS),antenna: not in the report)
	$(call robustness_rejects,inapplicable,checks $(ROBUSTNESS_BAD)/inapplicable.json --expect $(ROBUSTNESS_CHECKS),antenna: n/a)
	$(call robustness_rejects,pending,checks $(ROBUSTNESS_BAD)/pending.json --expect $(ROBUSTNESS_CHECKS),antenna: open$(comma) [0-9]+ of [0-9]+ items passed)
	@echo "robustness_check.py rejected the seven bad cases and took the tool row, as it should"

# The nets that must cross the line at the descriptor's top edge, against the capacity and usage of the
# router's gcells over the gaps beside it. The blocked share of each gcell comes from the routing stage's
# first route made again on its input, the usage from the route that the stage saved.
NECK = $(BUILD)/neck
$(NECK)/blocked.csv: $(BUILD)/11_clock_repair.odb scripts/neck_grid.tcl flow/route.tcl flow/rows.tcl \
    $(ROUTE_PRIORITY_SCRIPT) $(LAYOUT_COMMON)
	@mkdir -p $(@D)
	NECK_STEP=blocked $(call layout,scripts/neck_grid.tcl,$<,$@,$(NECK)/blocked.log)
	@grep '^route: opening' $(LOGS)/12_global_route.log > $(NECK)/openings.txt \
	  && grep '^route: opening' $(NECK)/blocked.log | cmp -s - $(NECK)/openings.txt \
	  || { rm -f $@; echo "$(NECK)/blocked.log: the openings' shares differ from the routing stage's" \
	    "(PLACE_DENSITY=$(PLACE_DENSITY))"; exit 1; }
$(NECK)/grid.csv: $(BUILD)/12_global_route.odb $(NECK)/blocked.csv
	NECK_STEP=grid NECK_BLOCKED=$(NECK)/blocked.csv $(call layout,scripts/neck_grid.tcl,$<,$@,$(NECK)/grid.log)
neck-cut: $(NECK)/grid.csv
	python3 scripts/neck_cut.py $(BUILD)/12_global_route.def --lef $(SRAM_LEFS) --grid $(NECK)/grid.csv

# the cut must stop without its grid file, and with the gcell of the row at the descriptor's west edge
# taken out of it
.PHONY: neck-cut-bad
neck-cut-bad: $(NECK)/grid.csv
	@if python3 scripts/neck_cut.py $(BUILD)/12_global_route.def --lef $(SRAM_LEFS) --grid $(NECK)/absent.csv \
	    > $(NECK)/absent.log 2>&1; then echo "neck_cut.py ran without its grid file"; exit 1; fi
	@grep 'neck cut: no file $(NECK)/absent.csv' $(NECK)/absent.log \
	  || { echo "neck_cut.py missed the absent grid file"; exit 1; }
	awk -F, -v x=$(word 1,$(DESCRIPTOR_PLACE)) 'NR == 1 || $$1 >= x - 1 || $$2 < x - 1' $(NECK)/grid.csv \
	  > $(NECK)/short.csv
	@if python3 scripts/neck_cut.py $(BUILD)/12_global_route.def --lef $(SRAM_LEFS) --grid $(NECK)/short.csv \
	    > $(NECK)/short.log 2>&1; then echo "neck_cut.py passed a grid without a gcell of the west gap"; exit 1; fi
	@grep 'neck cut: gcell x .* is not in $(NECK)/short.csv' $(NECK)/short.log \
	  || { echo "neck_cut.py missed the gcell taken out"; exit 1; }
	@echo "neck_cut.py stopped on both bad grids, as it should"

# global route straight after placement, to compare floorplans before the clock tree
$(BUILD)/9_route_trial.odb: $(BUILD)/9_spares.odb flow/route.tcl
	ROUTE_STEP=trial $(call layout,flow/route.tcl,$<,$@,$(LOGS)/9_route_trial.log)
route-trial: $(BUILD)/9_route_trial.odb

floorplan: $(BUILD)/5_scan.odb
place: $(BUILD)/9_spares.odb

# synthesis through global placement and stitching, with the checks that stop the flow
$(STAMPS)/ci-flow: FORCE $(BUILD)/7_stitch.odb flow/check.tcl $(LAYOUT_COMMON)
	$(stamp)
$(BUILD)/7_stitch.checked: $(STAMPS)/ci-flow
	$(call layout,flow/check.tcl,$(BUILD)/7_stitch.odb,$@,$(LOGS)/check.log)
	touch $@
ci-flow: $(BUILD)/7_stitch.checked

# the stitched netlist against the RTL, with scan_en held low and the scan outputs left out
EQUIVALENCE_DIR = $(realpath build)/flow/equivalence
equivalence: $(BUILD)/7_stitch.checked
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	cp -r $(BUILD)/synth/stages $(EQUIVALENCE_DIR)/in/stages
	cp $(BUILD)/7_stitch.compare.v $(EQUIVALENCE_DIR)/in/net.v
	$(call equivalence,$(EQUIVALENCE_DIR))

early: $(PLACED_DEF)
	signoff run signoff/$(DESIGN_NAME).toml --early $(PLACED_DEF)

$(PLACED_DEF): $(BUILD)/9_spares.odb

check-floorplan: $(PLACED_DEF) check-floorplan-bad
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --settings flow/config.mk

# the check must reject a layout that breaks the floorplan, and the placed layout with a spare cell moved
# into bank 1's channel above slice 1
FLOORPLAN_CELL_DEF = build/checks/floorplan_cell.def
check-floorplan-bad: $(PLACED_DEF)
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan/bad.def --settings flow/config.mk; then \
	  echo "check_floorplan.py passed a bad floorplan"; exit 1; \
	else \
	  echo "check_floorplan.py rejected the bad floorplan, as it should"; fi
	@mkdir -p $(dir $(FLOORPLAN_CELL_DEF))
	sed -E 's/^(    - $(SPARE_PREFIX)0\.inv_1 .*\+ (FIXED|FIRM|PLACED) )\( [0-9]+ [0-9]+ \)/\1( 1500000 930000 )/' $(PLACED_DEF) > $(FLOORPLAN_CELL_DEF)
	@if python3 scripts/check_floorplan.py --def $(FLOORPLAN_CELL_DEF) --settings flow/config.mk > $(FLOORPLAN_CELL_DEF).log 2>&1; then \
	  echo "check_floorplan.py passed a cell in a channel"; exit 1; fi
	@grep 'bank 1 channel above slice 1 holds 1 cells outside the openings' $(FLOORPLAN_CELL_DEF).log \
	  || { echo "check_floorplan.py missed the cell in the channel"; exit 1; }

# every step runs, and the first failure decides the exit code
ci:
	@status=0; \
	signoff run signoff/$(DESIGN_NAME).toml --only lock,design,bench,coverage,mutants || status=1; \
	for target in check-tools check-sram-hold check-sram-hold-bad sram-corner-views ci-flow equivalence early check-floorplan check-occ-park mutants-answered catch-reg-clock-mutant catch-closing-mutant; do \
	  $(MAKE) $$target || { echo "make $$target failed"; status=1; }; \
	done; \
	exit $$status

# picture of the placed design, coloured by unit
PICTURE ?= runs/placement.png
picture: $(PLACED_DEF)
	$(PYTHON_EXE) scripts/layout_picture.py --def $(PLACED_DEF) --lef $(TECH_LEF) --lef $(SC_LEF) \
	  $(foreach lef,$(SRAM_LEFS),--lef $(lef)) --output $(PICTURE) 2> $(LOGS)/picture.log

# cells by unit after synthesis and after placement
units: $(PLACED_DEF)
	python3 scripts/unit_cells.py $(BUILD)/1_floorplan.def --title "after synthesis"
	python3 scripts/unit_cells.py $(PLACED_DEF) --title "after placement"

# timing reports of a saved stage: make report STAGE=9_repair
REPORT_SCRIPT ?= flow/report.tcl
report:
	@mkdir -p $(BUILD)/reports/$(STAGE)
	env REPORT_DIR=$(BUILD)/reports/$(STAGE) $(call layout,$(REPORT_SCRIPT),$(BUILD)/$(STAGE).odb,/dev/null,$(LOGS)/report_$(STAGE).log)
	tail -5 $(LOGS)/report_$(STAGE).log

clean:
	rm -rf $(BUILD)

# hand-off views of the final layout
HANDOFF = build/views
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES = func shift capture
HANDOFF_RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
HANDOFF_RC_ss_100C_1v60 = max
HANDOFF_RC_tt_025C_1v80 = nom
HANDOFF_RC_ff_n40C_1v95 = min
HANDOFF_TIMEOUT ?= 900

HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN_NAME)_$(corner).spef)
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(mode).sdc)
HANDOFF_LIBS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN_NAME)_$(mode)_$(corner).lib))
HANDOFF_LAYOUT = $(HANDOFF)/$(DESIGN_NAME).lef $(HANDOFF)/$(DESIGN_NAME).v $(HANDOFF)/$(DESIGN_NAME)_supply.v
HANDOFF_VIEWS = $(HANDOFF)/$(DESIGN_NAME).gds $(HANDOFF_LAYOUT) $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_LIBS)

# parasitics with the kit's Calibre rules: max at slow, nom at typical, min at fast
$(HANDOFF)/$(DESIGN_NAME)_%.spef: $(FINAL).gds flow/handoff.tcl
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_STEP=parasitics VIEW_CORNER=$* VIEW_RC_RULES=$(HANDOFF_RC_RULES).$(HANDOFF_RC_$*).calibre VIEWS_OUT=$(HANDOFF) \
	  $(call layout,flow/handoff.tcl,$(FINAL).def,$@,$(HANDOFF_WORK)/parasitics_$*.log)

# Each mode's constraints with the port budgets resolved on the routed layout, so that the file sources
# nothing. The writer ties the board's driver to the slow library of its session, which a timer loaded
# with another corner lacks, so the library is taken off.
$(HANDOFF)/%.sdc: $(HANDOFF_SPEFS) flow/handoff.tcl $(wildcard constraints/*.sdc)
	HANDOFF_STEP=constraints VIEW_MODE=$* VIEW_CORNERS="$(HANDOFF_CORNERS)" VIEW_SDC=$(HANDOFF_WORK)/$*.sdc \
	  VIEWS_OUT=$(HANDOFF) $(call layout,flow/handoff.tcl,$(FINAL).def,$@,$(HANDOFF_WORK)/constraints_$*.log)
	grep '^handoff:' $(HANDOFF_WORK)/constraints_$*.log
	sed -E 's/^set_driving_cell -library [^ ]+ /set_driving_cell /' $(HANDOFF_WORK)/$*.sdc > $@

# one timing model a mode and corner, each in a session of its own and without the board's driver
$(HANDOFF)/$(DESIGN_NAME)_%.lib: $(HANDOFF_SDCS) $(HANDOFF_SPEFS) flow/handoff.tcl
	grep -v '^set_driving_cell' $(HANDOFF)/$(firstword $(subst _, ,$*)).sdc > $(HANDOFF_WORK)/$*.model.sdc
	HANDOFF_STEP=model VIEW_MODE=$(firstword $(subst _, ,$*)) VIEW_CORNER=$(patsubst $(firstword $(subst _, ,$*))_%,%,$*) \
	  VIEW_SDC=$(HANDOFF_WORK)/$*.model.sdc VIEWS_OUT=$(HANDOFF) \
	  $(call layout,flow/handoff.tcl,$(FINAL).def,$@,$(HANDOFF_WORK)/model_$*.log)

$(HANDOFF_LAYOUT) &: $(FINAL).gds flow/handoff.tcl scripts/abstract_lef.py
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_STEP=layout VIEW_CORNER=tt_025C_1v80 VIEW_RAW_LEF=$(HANDOFF_WORK)/$(DESIGN_NAME).raw.lef VIEWS_OUT=$(HANDOFF) \
	  $(call layout,flow/handoff.tcl,$(FINAL).def,$(HANDOFF)/$(DESIGN_NAME).lef,$(HANDOFF_WORK)/layout.log)
	$(PYTHON_EXE) scripts/abstract_lef.py $(HANDOFF_WORK)/$(DESIGN_NAME).raw.lef $(HANDOFF)/$(DESIGN_NAME).lef

$(HANDOFF)/$(DESIGN_NAME).gds: $(FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

views: $(HANDOFF_VIEWS)
	$(MAKE) --no-print-directory views-readback READBACK=$(HANDOFF)
	ls -l $(HANDOFF_VIEWS)

# Each view read once by the program that takes it in: the abstract and GDS in KLayout, and the
# netlist, parasitics, constraints and timing models in OpenSTA. Every step runs, and any fault fails.
READBACK = $(HANDOFF)
READBACK_WORK = $(READBACK)/readback
READBACK_FILES = $(patsubst $(HANDOFF)/%,$(READBACK)/%,$(HANDOFF_VIEWS))
# The timer reads the multicycle settings on the clock selects' enable pins before their data checks make
# those pins end points, and warns; the settings take effect once it times (the enable slack shows it).
VIEWS_ENABLE_WARNING = ^Warning 1551: .* 'u_occ_(core|eth)\.u_clock_select\.u_gate/[AB]2' is not a valid endpoint\.$$
READBACK_SESSION = timeout $(HANDOFF_TIMEOUT) env VIEWS_OUT=$(READBACK) SRAM_DIR=$(SRAM_DIR) sta -no_splash -exit flow/handoff_readback.tcl
views-readback:
	@rm -rf $(READBACK_WORK) && mkdir -p $(READBACK_WORK)
	@status=0; \
	for view in $(READBACK_FILES); do \
	  test -s $$view || { echo "views: $$view is missing or empty"; status=1; }; \
	done; \
	python3 scripts/check_views.py sdc $(foreach mode,$(HANDOFF_MODES),$(READBACK)/$(mode).sdc) || status=1; \
	$(PYTHON_EXE) scripts/check_views.py layout --lef $(READBACK)/$(DESIGN_NAME).lef --gds $(READBACK)/$(DESIGN_NAME).gds \
	  --netlist $(READBACK)/$(DESIGN_NAME).v --supply-netlist $(READBACK)/$(DESIGN_NAME)_supply.v \
	  --vertical $(PIN_LAYER_VERTICAL) --horizontal $(PIN_LAYER_HORIZONTAL) --supply-layer $(SUPPLY_PIN_LAYER) || status=1; \
	python3 scripts/check_views.py wrapper $(READBACK)/$(DESIGN_NAME).v $(READBACK_WORK)/chip.v || status=1; \
	for mode in $(HANDOFF_MODES); do \
	  for source in 1 0; do \
	    log=$(READBACK_WORK)/constraints_$${mode}_$$source.log; \
	    VIEW_CHECK=constraints VIEW_SOURCE=$$source VIEW_MODE=$$mode VIEW_CORNERS="$(HANDOFF_CORNERS)" \
	      VIEW_SETUP=$(READBACK_WORK)/$${mode}_$$source.setup \
	      $(READBACK_SESSION) > $$log 2>&1 || { tail -5 $$log; echo "views: $$log: failed"; status=1; }; \
	    if grep -E '^(Error|Warning)' $$log | grep -v '^Warning 1140:' | grep -v -E "$(VIEWS_ENABLE_WARNING)"; then echo "views: $$log: the timer complained"; status=1; fi; \
	  done; \
	  python3 scripts/check_views.py compare --mode $$mode $(READBACK_WORK)/$${mode}_1.setup $(READBACK_WORK)/$${mode}_0.setup \
	    $(READBACK_WORK)/constraints_$${mode}_1.log $(READBACK_WORK)/constraints_$${mode}_0.log || status=1; \
	  for corner in $(HANDOFF_CORNERS); do \
	    log=$(READBACK_WORK)/model_$${mode}_$$corner.log; \
	    VIEW_CHECK=model VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_WRAPPER=$(READBACK_WORK)/chip.v \
	      VIEW_SETUP=$(READBACK_WORK)/model_$${mode}_$$corner.setup \
	      $(READBACK_SESSION) > $$log 2>&1 || { tail -5 $$log; echo "views: $$log: failed"; status=1; }; \
	    grep '^views:' $$log; \
	    if grep -E '^(Error|Warning)' $$log; then echo "views: $$log: the timer complained"; status=1; fi; \
	    if test -s $(READBACK_WORK)/model_$${mode}_$$corner.setup; then \
	      cat $(READBACK_WORK)/model_$${mode}_$$corner.setup; echo "views: the model of $$mode at $$corner fails check_setup"; status=1; fi; \
	  done; \
	done; \
	if [ $$status -ne 0 ]; then echo "views: read-back of $(READBACK) FAILED"; else echo "views: read-back of $(READBACK) passed"; fi; \
	exit $$status

# the read-back must reject a truncated abstract and a constraint file that sources the sign-off command's procedures
views-bad: $(HANDOFF_VIEWS)
	rm -rf $(HANDOFF)/bad && mkdir -p $(HANDOFF)/bad
	for view in $(HANDOFF_VIEWS); do ln -s $(abspath $$view) $(HANDOFF)/bad/; done
	rm $(HANDOFF)/bad/$(DESIGN_NAME).lef $(HANDOFF)/bad/func.sdc
	head -c 150000 $(HANDOFF)/$(DESIGN_NAME).lef > $(HANDOFF)/bad/$(DESIGN_NAME).lef
	{ echo 'source /opt/signoff/sdc.tcl'; cat $(HANDOFF)/func.sdc; } > $(HANDOFF)/bad/func.sdc
	@if $(MAKE) --no-print-directory views-readback READBACK=$(HANDOFF)/bad > $(HANDOFF)/bad.log 2>&1; then \
	  echo "the read-back passed the bad views"; exit 1; fi
	@grep -E '^views: .*(sources a file|does not read|not labelled|in the abstract|FAILED)' $(HANDOFF)/bad.log | head -8
	@grep -q 'func.sdc:1: sources a file' $(HANDOFF)/bad.log || { echo "the read-back missed the source line"; exit 1; }
	@grep -q -E '^views: (pin .* not labelled in the layout|pin .* is labelled in the layout, not in the abstract|.*lef does not read)' $(HANDOFF)/bad.log \
	  || { echo "the read-back missed the truncated abstract"; exit 1; }
	@echo "the read-back rejected the truncated abstract and the source line, as it should"

.PHONY: views views-readback views-bad
