# Timing budget of each SRAM macro on the released layout, included by the Makefile.

SRAM_BUDGET_BUILD ?= build/flow
SRAM_BUDGET_SIGNOFF ?= build/signoff/$(DESIGN_NAME)
SRAM_BUDGET_DEF ?= $(SRAM_BUDGET_BUILD)/final/$(DESIGN_NAME).def
# the released layout and the settings it was built with
SRAM_BUDGET_DEF_SHA256 ?= b73875dd9d50efe71a1fd4ab8c3c9d99f74b4aaf1fbf53985560bcd2211e0fb5
SRAM_BUDGET_PARAMETERS ?= PLACE_DENSITY=0.60 THREADS=8
SRAM_BUDGET_THREADS = $(patsubst THREADS=%,%,$(filter THREADS=%,$(SRAM_BUDGET_PARAMETERS)))
SRAM_BUDGET_DIR ?= $(CHECKS_DIR)/sram_budget

SRAM_BUDGET_MODES = func capture
SRAM_BUDGET_CORNERS = slow fast
SRAM_BUDGET_SPEF_slow = $(SRAM_BUDGET_SIGNOFF)/parasitics/ss_100C_1v60.spef
SRAM_BUDGET_SPEF_fast = $(SRAM_BUDGET_SIGNOFF)/parasitics/ff_n40C_1v95.spef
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

# one session: $(1) mode, $(2) corner. A failure or a time-out of the tool stops the target.
define sram_budget_session
echo "sram budget: $(1) at the $(2) corner"; \
if ! output=$$( ( env CHECK_DEF=$(SRAM_BUDGET_DEF) VIEWS_DIR=$(SRAM_BUDGET_BUILD)/views CHECK_MODE=$(1) CHECK_CORNER=$(2) \
    CHECK_LIBS="$(SRAM_BUDGET_LIBS_$(2))" CHECK_SPEF=$(SRAM_BUDGET_SPEF_$(2)) CHECK_SDC=constraints/$(1).sdc \
    CHECK_FIGURES=$(SRAM_BUDGET_DIR)/$(1)_$(2).figures SRAM_BUDGET_MACROS="$(SRAM_BUDGET_MACROS)" \
    SRAM_BUDGET_WRITE_PORT="$(SRAM_BUDGET_WRITE_PORT)" SRAM_BUDGET_READ_PORT="$(SRAM_BUDGET_READ_PORT)" \
    SRAM_BUDGET_OPEN="$(SRAM_BUDGET_OPEN)" SRAM_BUDGET_TIED="$(foreach tie,$(SRAM_BUDGET_TIED),$(firstword $(subst =, ,$(tie))))" \
    $(call check_layout,checks/sram_budget.tcl,$(SRAM_BUDGET_DIR)/$(1)_$(2).log) ) 2>&1 ); then \
  printf '%s\n' "$$output"; \
  case "$$output" in *"failed with exit 124") reason="timed out after $(CHECK_TIMEOUT) s";; *) reason=failed;; esac; \
  echo "sram budget: the $(1) session at the $(2) corner $$reason, see $(SRAM_BUDGET_DIR)/$(1)_$(2).log"; exit 1; \
fi;
endef

sram-budget:
	@rm -rf $(SRAM_BUDGET_DIR) && mkdir -p $(SRAM_BUDGET_DIR)
	@test -n "$(SRAM_BUDGET_THREADS)" || { echo "sram budget: '$(SRAM_BUDGET_PARAMETERS)' gives no thread count"; exit 1; }
	@python3 checks/sram_budget.py inputs --layout $(SRAM_BUDGET_DEF) --sha256 $(SRAM_BUDGET_DEF_SHA256) \
	  --parameters-file $(SRAM_BUDGET_BUILD)/parameters --parameters "$(SRAM_BUDGET_PARAMETERS)" \
	  --report $(SRAM_BUDGET_SIGNOFF)/report.json $(foreach corner,$(SRAM_BUDGET_CORNERS),--spef $(SRAM_BUDGET_SPEF_$(corner))) \
	  $(foreach library,$(sort $(SRAM_BUDGET_LIBS_slow) $(SRAM_BUDGET_LIBS_fast)),--liberty $(library)) \
	  $(foreach name,$(SRAM_NAMES),--lef $(SRAM_BUDGET_BUILD)/views/$(name).lef)
	@$(foreach mode,$(SRAM_BUDGET_MODES),$(foreach corner,$(SRAM_BUDGET_CORNERS),$(call sram_budget_session,$(mode),$(corner))))
	@$(SRAM_BUDGET_TABLE) --output $(SRAM_BUDGET_DIR) $(SRAM_BUDGET_FIGURES)

# A case must stop, for its own reason and before any figure: $(1) case, $(2) its make arguments, $(3) the
# reason.
SRAM_BUDGET_BAD = $(CHECKS_DIR)/sram_budget_bad
SRAM_BUDGET_OTHER_DEF = build/release_2_0/$(DESIGN_NAME).def

define sram_budget_rejects
	@if $(MAKE) --no-print-directory sram-budget SRAM_BUDGET_DIR=$(SRAM_BUDGET_BAD)_$(1)/run $(2) \
	    > $(SRAM_BUDGET_BAD)_$(1)/run.log 2>&1; then \
	  tail -5 $(SRAM_BUDGET_BAD)_$(1)/run.log; echo "sram budget passed the $(1) case"; exit 1; fi
	@grep '^sram budget: ' $(SRAM_BUDGET_BAD)_$(1)/run.log | grep -v ' corner$$' | sed 's/^/$(1): /'
	@grep -q -E '^sram budget: $(3)' $(SRAM_BUDGET_BAD)_$(1)/run.log \
	  || { echo "sram budget stopped on the $(1) case for another reason"; exit 1; }
	@test ! -e $(SRAM_BUDGET_BAD)_$(1)/run/budget.txt || { echo "sram budget wrote figures in the $(1) case"; exit 1; }
endef

# The bad cases are release 2.0's layout, checked against the release's sha256 and then against its own,
# which the sign-off report does not list, a copy of the sign-off folder without the fast parasitics, and
# the figures of a good run with a record dropped, a line cut short and a read arc 5 ps off the timer's.
sram-budget-bad:
	@test -s $(SRAM_BUDGET_OTHER_DEF) || { echo "sram budget: no $(SRAM_BUDGET_OTHER_DEF) for the bad cases"; exit 1; }
	@rm -rf $(SRAM_BUDGET_BAD)_* && mkdir -p $(foreach case,layout signed parasitics figures,$(SRAM_BUDGET_BAD)_$(case))
	$(call sram_budget_rejects,layout,SRAM_BUDGET_DEF=$(SRAM_BUDGET_OTHER_DEF),$(SRAM_BUDGET_OTHER_DEF) has sha256 [0-9a-f]{12}$(comma) not the release.s)
	$(call sram_budget_rejects,signed,SRAM_BUDGET_DEF=$(SRAM_BUDGET_OTHER_DEF) \
	  SRAM_BUDGET_DEF_SHA256=$$(sha256sum < $(SRAM_BUDGET_OTHER_DEF) | cut -d ' ' -f 1),the sign-off in .* with sha256 [0-9a-f]{12}$(comma) not this layout.s)
	@mkdir -p $(SRAM_BUDGET_BAD)_parasitics/signoff/parasitics
	cp $(SRAM_BUDGET_SIGNOFF)/report.json $(SRAM_BUDGET_BAD)_parasitics/signoff/
	ln -s $(abspath $(SRAM_BUDGET_SPEF_slow)) $(SRAM_BUDGET_BAD)_parasitics/signoff/parasitics/
	$(call sram_budget_rejects,parasitics,SRAM_BUDGET_SIGNOFF=$(SRAM_BUDGET_BAD)_parasitics/signoff,no parasitics .*/ff_n40C_1v95.spef$$)
	@$(MAKE) --no-print-directory sram-budget SRAM_BUDGET_DIR=$(SRAM_BUDGET_BAD)_figures/good > $(SRAM_BUDGET_BAD)_figures/good.log 2>&1 \
	  || { tail -5 $(SRAM_BUDGET_BAD)_figures/good.log; echo "sram budget failed on the good inputs"; exit 1; }
	@for figures in $(notdir $(SRAM_BUDGET_FIGURES)); do cp $(SRAM_BUDGET_BAD)_figures/good/$$figures $(SRAM_BUDGET_BAD)_figures/; done
	sed -i '0,/^read /{/^read /d}' $(SRAM_BUDGET_BAD)_figures/func_slow.figures
	sed -i '0,/^check /s/^\(check .*\) [^ ]* [^ ]* [^ ]* [^ ]*$$/\1/' $(SRAM_BUDGET_BAD)_figures/capture_slow.figures
	awk '$$1 == "read" && !done { $$10 += 0.005; done = 1 } { print }' $(SRAM_BUDGET_BAD)_figures/good/func_fast.figures \
	  > $(SRAM_BUDGET_BAD)_figures/func_fast.figures
	@if $(SRAM_BUDGET_TABLE) --output $(SRAM_BUDGET_BAD)_figures/run $(addprefix $(SRAM_BUDGET_BAD)_figures/,$(notdir $(SRAM_BUDGET_FIGURES))) \
	    > $(SRAM_BUDGET_BAD)_figures/run.log 2>&1; then \
	  echo "sram budget passed the defective figures"; exit 1; fi
	@sed 's/^/figures: /' $(SRAM_BUDGET_BAD)_figures/run.log
	@for reason in 'has no read-data figure in func at slow' 'unparsed line in .*capture_slow.figures' 'the timer.s arc gives'; do \
	  grep -q -E "^sram budget: .*$$reason" $(SRAM_BUDGET_BAD)_figures/run.log || { echo "sram budget missed: $$reason"; exit 1; }; \
	done
	@test ! -e $(SRAM_BUDGET_BAD)_figures/run/budget.txt || { echo "sram budget wrote figures from defective ones"; exit 1; }
	@echo "sram budget stopped on another layout, an unsigned layout, missing parasitics and defective figures, as it should"
