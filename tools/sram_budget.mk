# Timing budget of each SRAM macro on the released layout, included by the Makefile.

SRAM_BUDGET_BUILD ?= build/flow
SRAM_BUDGET_SIGNOFF ?= build/signoff/$(DESIGN_NAME)
SRAM_BUDGET_DEF ?= $(SRAM_BUDGET_BUILD)/final/$(DESIGN_NAME).def
# the released layout and the settings it was built with
SRAM_BUDGET_DEF_SHA256 ?= c07f06828083997c00e5b9f409d4a70226298dc8ccd299000dd842ce78de860c
SRAM_BUDGET_PARAMETERS ?= PLACE_DENSITY=0.60 THREADS=8
SRAM_BUDGET_PARAMETERS_FILE ?= $(SRAM_BUDGET_BUILD)/parameters
SRAM_BUDGET_THREADS = $(patsubst THREADS=%,%,$(filter THREADS=%,$(SRAM_BUDGET_PARAMETERS)))
SRAM_BUDGET_DIR ?= $(CHECKS_DIR)/sram_budget

SRAM_BUDGET_MODES = func capture
SRAM_BUDGET_CORNERS = slow fast
# the sign-off's names of the corners, and its parasitics and constraints of each mode and corner
SRAM_BUDGET_CORNER_slow = ss_100C_1v60
SRAM_BUDGET_CORNER_fast = ff_n40C_1v95
SRAM_BUDGET_SPEF_slow = $(SRAM_BUDGET_SIGNOFF)/parasitics/$(SRAM_BUDGET_CORNER_slow).spef
SRAM_BUDGET_SPEF_fast = $(SRAM_BUDGET_SIGNOFF)/parasitics/$(SRAM_BUDGET_CORNER_fast).spef
SRAM_BUDGET_EFFECTIVE = $(SRAM_BUDGET_SIGNOFF)/timing/$(1)/$(SRAM_BUDGET_CORNER_$(2))/effective.sdc
SRAM_BUDGET_VIEWS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_TT_1p8V_25C.lib)
SRAM_BUDGET_LIBS_slow = $(SLOW_LIB_FILES) $(SRAM_BUDGET_VIEWS)
SRAM_BUDGET_LIBS_fast = $(FAST_LIB_FILES) $(SRAM_BUDGET_VIEWS)

# each macro as instance=group:master, and the pins of its ports
SRAM_BUDGET_MACROS = \
  $(foreach bank,0 1,$(foreach slice,0 1 2 3,u_buffer.u_bank$(bank)_slice$(slice).u_macro=buffer:sky130_sram_2kbyte_1rw1r_32x512_8)) \
  u_descriptors.u_ram.u_macro=descriptor:sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_BUDGET_WRITE_PORT = clk0 addr0 csb0 din0
SRAM_BUDGET_READ_PORT = clk1 addr1 csb1 dout1
SRAM_BUDGET_OPEN = dout0
SRAM_BUDGET_TIED = web0=0 wmask0=1

SRAM_BUDGET_FIGURES = $(foreach mode,$(SRAM_BUDGET_MODES),$(foreach corner,$(SRAM_BUDGET_CORNERS),$(SRAM_BUDGET_DIR)/$(mode)_$(corner).figures))
SRAM_BUDGET_TABLE = python3 checks/sram_budget.py table --layout $(SRAM_BUDGET_DEF) --sha256 $(SRAM_BUDGET_DEF_SHA256) \
  --modes "$(SRAM_BUDGET_MODES)" $(foreach macro,$(SRAM_BUDGET_MACROS),--macro $(macro)) \
  --port "write=$(SRAM_BUDGET_WRITE_PORT)" --port "read=$(SRAM_BUDGET_READ_PORT)" --open "$(SRAM_BUDGET_OPEN)" \
  $(foreach tie,$(SRAM_BUDGET_TIED),--tied $(tie))

.PHONY: sram-budget sram-budget-bad

# the sessions run at the release's thread count, whatever THREADS the caller gives
sram-budget sram-budget-bad: override THREADS = $(SRAM_BUDGET_THREADS)

# The sessions run in OpenROAD, as the sign-off's timing does, because the delay calculation of laypnr
# differs from it by up to 22 ps on an edge and 4 ps at a macro pin.
SRAM_BUDGET_TIMER = timeout $(CHECK_TIMEOUT) openroad -no_splash -no_init -threads $(THREADS) -exit

# One session, $(1) mode and $(2) corner, then its comparison with the sign-off. A failure or a time-out of
# the timer stops the target, and so does any fault of the session.
define sram_budget_session
echo "sram budget: $(1) at the $(2) corner"; \
env CHECK_DEF=$(SRAM_BUDGET_DEF) VIEWS_DIR=$(SRAM_BUDGET_BUILD)/views CHECK_MODE=$(1) CHECK_CORNER=$(2) \
  CHECK_LIBS="$(SRAM_BUDGET_LIBS_$(2))" CHECK_SPEF=$(SRAM_BUDGET_SPEF_$(2)) CHECK_SDC=constraints/$(1).sdc \
  CHECK_FIGURES=$(SRAM_BUDGET_DIR)/$(1)_$(2).figures CHECK_CONSTRAINTS=$(SRAM_BUDGET_DIR)/$(1)_$(2).sdc \
  SRAM_BUDGET_MACROS="$(SRAM_BUDGET_MACROS)" \
  SRAM_BUDGET_WRITE_PORT="$(SRAM_BUDGET_WRITE_PORT)" SRAM_BUDGET_READ_PORT="$(SRAM_BUDGET_READ_PORT)" \
  SRAM_BUDGET_OPEN="$(SRAM_BUDGET_OPEN)" SRAM_BUDGET_TIED="$(foreach tie,$(SRAM_BUDGET_TIED),$(firstword $(subst =, ,$(tie))))" \
  $(SRAM_BUDGET_TIMER) checks/sram_budget.tcl > $(SRAM_BUDGET_DIR)/$(1)_$(2).log 2>&1 || { status=$$?; \
  tail -20 $(SRAM_BUDGET_DIR)/$(1)_$(2).log; \
  if [ $$status = 124 ]; then reason="timed out after $(CHECK_TIMEOUT) s"; else reason="failed with exit $$status"; fi; \
  echo "sram budget: the $(1) session at the $(2) corner $$reason, see $(SRAM_BUDGET_DIR)/$(1)_$(2).log"; exit 1; }; \
python3 checks/sram_budget.py session --figures $(SRAM_BUDGET_DIR)/$(1)_$(2).figures \
  --constraints $(SRAM_BUDGET_DIR)/$(1)_$(2).sdc --signoff-constraints $(call SRAM_BUDGET_EFFECTIVE,$(1),$(2)) \
  --report $(SRAM_BUDGET_SIGNOFF)/report.json --corner-name $(SRAM_BUDGET_CORNER_$(2)) || exit 1;
endef

# the build settings, the layout and the sign-off run that the budget is taken from
SRAM_BUDGET_INPUTS = python3 checks/sram_budget.py inputs --layout $(SRAM_BUDGET_DEF) --sha256 $(SRAM_BUDGET_DEF_SHA256) \
  --parameters-file $(SRAM_BUDGET_PARAMETERS_FILE) --parameters "$(SRAM_BUDGET_PARAMETERS)" \
  --report $(SRAM_BUDGET_SIGNOFF)/report.json $(foreach corner,$(SRAM_BUDGET_CORNERS),--spef $(SRAM_BUDGET_SPEF_$(corner))) \
  $(foreach mode,$(SRAM_BUDGET_MODES),$(foreach corner,$(SRAM_BUDGET_CORNERS),--constraints $(call SRAM_BUDGET_EFFECTIVE,$(mode),$(corner)))) \
  $(foreach library,$(sort $(SRAM_BUDGET_LIBS_slow) $(SRAM_BUDGET_LIBS_fast)),--liberty $(library)) \
  $(foreach name,$(SRAM_NAMES),--lef $(SRAM_BUDGET_BUILD)/views/$(name).lef)

sram-budget:
	@rm -rf $(SRAM_BUDGET_DIR) && mkdir -p $(SRAM_BUDGET_DIR)
	@test -n "$(SRAM_BUDGET_THREADS)" || { echo "sram budget: '$(SRAM_BUDGET_PARAMETERS)' gives no thread count"; exit 1; }
	@$(SRAM_BUDGET_INPUTS)
	@$(foreach mode,$(SRAM_BUDGET_MODES),$(foreach corner,$(SRAM_BUDGET_CORNERS),$(call sram_budget_session,$(mode),$(corner))))
	@$(SRAM_BUDGET_TABLE) --output $(SRAM_BUDGET_DIR) $(SRAM_BUDGET_FIGURES)

# A case must stop, for its own reason and before any figure: $(1) case, $(2) its make arguments, $(3) the
# reason.
SRAM_BUDGET_BAD = $(CHECKS_DIR)/sram_budget_bad
SRAM_BUDGET_OTHER_DEF = build/release_2_0/$(DESIGN_NAME).def
# the first net of the register file in the SPEF, away from the macros, whose parasitics the annotation
# case drops
SRAM_BUDGET_CUT_PREFIX = u_reg_file.

define sram_budget_rejects
	@if $(MAKE) --no-print-directory sram-budget SRAM_BUDGET_DIR=$(SRAM_BUDGET_BAD)_$(1)/run $(2) \
	    > $(SRAM_BUDGET_BAD)_$(1)/run.log 2>&1; then \
	  tail -5 $(SRAM_BUDGET_BAD)_$(1)/run.log; echo "sram budget passed the $(1) case"; exit 1; fi
	@grep '^sram budget: ' $(SRAM_BUDGET_BAD)_$(1)/run.log | grep -v ' corner$$' | sed 's/^/$(1): /'
	@grep -q -E '^sram budget: $(3)' $(SRAM_BUDGET_BAD)_$(1)/run.log \
	  || { echo "sram budget stopped on the $(1) case for another reason"; exit 1; }
	@test ! -e $(SRAM_BUDGET_BAD)_$(1)/run/budget.txt || { echo "sram budget wrote figures in the $(1) case"; exit 1; }
endef

# the sign-off folder as the sessions read it, linked into $(1)
define sram_budget_signoff_copy
	@mkdir -p $(1)/parasitics $(foreach mode,$(SRAM_BUDGET_MODES),$(foreach corner,$(SRAM_BUDGET_CORNERS),$(1)/timing/$(mode)/$(SRAM_BUDGET_CORNER_$(corner))))
	@ln -s $(abspath $(SRAM_BUDGET_SIGNOFF)/report.json) $(1)/report.json
	@$(foreach corner,$(SRAM_BUDGET_CORNERS),ln -s $(abspath $(SRAM_BUDGET_SPEF_$(corner))) $(1)/parasitics/;)
	@$(foreach mode,$(SRAM_BUDGET_MODES),$(foreach corner,$(SRAM_BUDGET_CORNERS),ln -s $(abspath $(call SRAM_BUDGET_EFFECTIVE,$(mode),$(corner))) $(1)/timing/$(mode)/$(SRAM_BUDGET_CORNER_$(corner))/;))
endef

# The bad cases are release 2.0's layout, checked against the release's sha256 and then against its own,
# which the sign-off report does not list, a parameters file with 4 threads, a copy of the sign-off folder
# without the fast parasitics, one whose slow parasitics lack a net of the register file, one whose func
# constraints at the slow corner lack the macros' check derates, one whose report gives a worst setup slack
# 2 ps above the timer's, and the figures of a good run with a record dropped, a line cut short, a read arc
# 5 ps off the timer's and a minimum period above the clock's. Each case changes one input of a good run, so
# they run only on the release's build settings, layout and sign-off, and stop before the first case
# otherwise.
sram-budget-bad:
	@test -s $(SRAM_BUDGET_OTHER_DEF) || { echo "sram budget: no $(SRAM_BUDGET_OTHER_DEF) for the bad cases"; exit 1; }
	@rm -rf $(SRAM_BUDGET_BAD)_* && mkdir -p $(foreach case,layout signed parameters parasitics annotation constraints slack figures,$(SRAM_BUDGET_BAD)_$(case))
	@$(SRAM_BUDGET_INPUTS) > $(SRAM_BUDGET_BAD)_inputs.log 2>&1 || { cat $(SRAM_BUDGET_BAD)_inputs.log; \
	  echo "sram budget: the bad cases start from the release's build, and this one is not it"; exit 1; }
	$(call sram_budget_rejects,layout,SRAM_BUDGET_DEF=$(SRAM_BUDGET_OTHER_DEF),$(SRAM_BUDGET_OTHER_DEF) has sha256 [0-9a-f]{12}$(comma) not the release.s)
	$(call sram_budget_rejects,signed,SRAM_BUDGET_DEF=$(SRAM_BUDGET_OTHER_DEF) \
	  SRAM_BUDGET_DEF_SHA256=$$(sha256sum < $(SRAM_BUDGET_OTHER_DEF) | cut -d ' ' -f 1),the sign-off in .* with sha256 [0-9a-f]{12}$(comma) not this layout.s)
	sed 's/THREADS=[0-9]*/THREADS=4/' $(SRAM_BUDGET_PARAMETERS_FILE) > $(SRAM_BUDGET_BAD)_parameters/parameters
	$(call sram_budget_rejects,parameters,SRAM_BUDGET_PARAMETERS_FILE=$(SRAM_BUDGET_BAD)_parameters/parameters,.*/parameters gives .PLACE_DENSITY=0.60 THREADS=4.$(comma) not the release.s)
	@mkdir -p $(SRAM_BUDGET_BAD)_parasitics/signoff/parasitics
	cp $(SRAM_BUDGET_SIGNOFF)/report.json $(SRAM_BUDGET_BAD)_parasitics/signoff/
	ln -s $(abspath $(SRAM_BUDGET_SPEF_slow)) $(SRAM_BUDGET_BAD)_parasitics/signoff/parasitics/
	$(call sram_budget_rejects,parasitics,SRAM_BUDGET_SIGNOFF=$(SRAM_BUDGET_BAD)_parasitics/signoff,no parasitics .*/ff_n40C_1v95.spef$$)
	$(call sram_budget_signoff_copy,$(SRAM_BUDGET_BAD)_annotation/signoff)
	rm $(SRAM_BUDGET_BAD)_annotation/signoff/parasitics/$(SRAM_BUDGET_CORNER_slow).spef
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); names = dict(re.findall(r"^(\*\d+) (\S+)$$", text, re.M)); \
	  nets = [code for code in re.findall(r"^\*D_NET (\*\d+) ", text, re.M) if names.get(code, "").replace(chr(92), "").startswith(sys.argv[3])]; \
	  nets or sys.exit("sram budget: no net of " + sys.argv[3] + " in " + sys.argv[1]); \
	  cut = re.sub(r"^\*D_NET " + re.escape(nets[0]) + r" .*?^\*END\n", "", text, count=1, flags=re.M | re.S); \
	  open(sys.argv[2], "w").write(cut); open(sys.argv[2] + ".net", "w").write(names[nets[0]].replace(chr(92), "") + "\n")' \
	  $(SRAM_BUDGET_SPEF_slow) $(SRAM_BUDGET_BAD)_annotation/signoff/parasitics/$(SRAM_BUDGET_CORNER_slow).spef $(SRAM_BUDGET_CUT_PREFIX)
	@test $$(grep -c '^\*D_NET' $(SRAM_BUDGET_BAD)_annotation/signoff/parasitics/$(SRAM_BUDGET_CORNER_slow).spef) \
	  = $$(( $$(grep -c '^\*D_NET' $(SRAM_BUDGET_SPEF_slow)) - 1 )) \
	  || { echo "sram budget: the annotation case did not drop exactly one net"; exit 1; }
	$(call sram_budget_rejects,annotation,SRAM_BUDGET_SIGNOFF=$(SRAM_BUDGET_BAD)_annotation/signoff,func at slow: the SPEF leaves 1 timed net without parasitics$(comma) such as u_reg_file\..* driven by)
	$(call sram_budget_signoff_copy,$(SRAM_BUDGET_BAD)_constraints/signoff)
	rm $(SRAM_BUDGET_BAD)_constraints/signoff/timing/func/$(SRAM_BUDGET_CORNER_slow)/effective.sdc
	grep -v -e '-cell_check' $(call SRAM_BUDGET_EFFECTIVE,func,slow) > $(SRAM_BUDGET_BAD)_constraints/signoff/timing/func/$(SRAM_BUDGET_CORNER_slow)/effective.sdc
	$(call sram_budget_rejects,constraints,SRAM_BUDGET_SIGNOFF=$(SRAM_BUDGET_BAD)_constraints/signoff,the func constraints at slow differ from the sign-off.s .*/effective.sdc at line [0-9]+: .set_timing_derate -cell_check )
	$(call sram_budget_signoff_copy,$(SRAM_BUDGET_BAD)_slack/signoff)
	rm $(SRAM_BUDGET_BAD)_slack/signoff/report.json
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"][sys.argv[2]] += 0.002; \
	  json.dump(report, open(sys.argv[3], "w"), indent=1)' $(SRAM_BUDGET_SIGNOFF)/report.json \
	  setup_slack_func_$(SRAM_BUDGET_CORNER_slow)_ns $(SRAM_BUDGET_BAD)_slack/signoff/report.json
	$(call sram_budget_rejects,slack,SRAM_BUDGET_SIGNOFF=$(SRAM_BUDGET_BAD)_slack/signoff,the func session at slow gives a worst setup slack of [0-9.]+ ns$(comma) the sign-off.s setup_slack_func_$(SRAM_BUDGET_CORNER_slow)_ns is [0-9.]+ ns$$)
	@$(MAKE) --no-print-directory sram-budget SRAM_BUDGET_DIR=$(SRAM_BUDGET_BAD)_figures/good > $(SRAM_BUDGET_BAD)_figures/good.log 2>&1 \
	  || { tail -5 $(SRAM_BUDGET_BAD)_figures/good.log; echo "sram budget failed on the good inputs"; exit 1; }
	@for figures in $(notdir $(SRAM_BUDGET_FIGURES)); do cp $(SRAM_BUDGET_BAD)_figures/good/$$figures $(SRAM_BUDGET_BAD)_figures/; done
	sed -i '0,/^read /{/^read /d}' $(SRAM_BUDGET_BAD)_figures/func_slow.figures
	sed -i '0,/^check /s/^\(check .*\) [^ ]* [^ ]* [^ ]* [^ ]*$$/\1/' $(SRAM_BUDGET_BAD)_figures/capture_slow.figures
	awk '$$1 == "read" && !done { $$10 += 0.005; done = 1 } { print }' $(SRAM_BUDGET_BAD)_figures/good/func_fast.figures \
	  > $(SRAM_BUDGET_BAD)_figures/func_fast.figures
	awk '$$1 == "period" && !done { $$8 = 13; done = 1 } { print }' $(SRAM_BUDGET_BAD)_figures/good/capture_fast.figures \
	  > $(SRAM_BUDGET_BAD)_figures/capture_fast.figures
	@if $(SRAM_BUDGET_TABLE) --output $(SRAM_BUDGET_BAD)_figures/run $(addprefix $(SRAM_BUDGET_BAD)_figures/,$(notdir $(SRAM_BUDGET_FIGURES))) \
	    > $(SRAM_BUDGET_BAD)_figures/run.log 2>&1; then \
	  echo "sram budget passed the defective figures"; exit 1; fi
	@sed 's/^/figures: /' $(SRAM_BUDGET_BAD)_figures/run.log
	@for reason in 'has no read-data figure in func at slow' 'unparsed line in .*capture_slow.figures' 'the timer.s arc gives' \
	    'under the view.s minimum period of 13.0000 ns'; do \
	  grep -q -E "^sram budget: .*$$reason" $(SRAM_BUDGET_BAD)_figures/run.log || { echo "sram budget missed: $$reason"; exit 1; }; \
	done
	@test ! -e $(SRAM_BUDGET_BAD)_figures/run/budget.txt || { echo "sram budget wrote figures from defective ones"; exit 1; }
	@echo "sram budget stopped on another layout, an unsigned layout, other build parameters, missing parasitics, a timed net without parasitics, constraints unlike the sign-off's, a worst slack unlike the sign-off's and defective figures, as it should"
