SRAM_VIEWS_MACRO = sram_1rw1r_32_256_8_sky130
SRAM_VIEWS_CONDITIONS = SS_1p8V_25C FF_1p8V_25C TT_1p8V_0C TT_1p8V_100C TT_1p7V_25C TT_1p9V_25C
SRAM_VIEWS_DESIGN = $(SRAM_DIR)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
SRAM_VIEWS_CASES = tests/cases/sram_views
SRAM_VIEWS_DOCS ?= build/docs
SRAM_VIEWS_ARGS = --design $(SRAM_VIEWS_DESIGN) --cells $(CELL_LIB_DIR) --sdc constraints/clk_core.sdc --clock clk_core

.PHONY: sram-corner-views sram-corner-views-bad

# the older macro's corner views against its typical view, screened as a basis for a corner factor
sram-corner-views: sram-corner-views-bad
	python3 scripts/sram_corner_views.py --views $(SRAM_DIR)/lib --macro $(SRAM_VIEWS_MACRO) \
	  --conditions $(SRAM_VIEWS_CONDITIONS) $(SRAM_VIEWS_ARGS) --output $(SRAM_VIEWS_DOCS)/sram_corner_views.txt
	cp $(SRAM_VIEWS_DOCS)/sram_corner_views.txt doc/sram_corner_views.rst

# a case must fail, and for its own fault: $(1) case, $(2) conditions, $(3) part of the message
define sram_views_rejects
	@if python3 scripts/sram_corner_views.py --views $(SRAM_VIEWS_CASES) --macro tiny --conditions $(2) \
	    $(SRAM_VIEWS_ARGS) --output $(SRAM_VIEWS_DOCS)/sram_corner_views_$(1).txt \
	    > $(SRAM_VIEWS_DOCS)/sram_corner_views_$(1).log 2>&1; then \
	  echo "sram_corner_views.py passed the $(1) case"; exit 1; fi
	@cat $(SRAM_VIEWS_DOCS)/sram_corner_views_$(1).log
	@grep -q '$(3)' $(SRAM_VIEWS_DOCS)/sram_corner_views_$(1).log \
	  || { echo "sram_corner_views.py rejected the $(1) case for another reason"; exit 1; }
endef

# the reader must reject a view that is not there, a line it cannot read and a table with no partner in TT
sram-corner-views-bad:
	@mkdir -p $(SRAM_VIEWS_DOCS)
	$(call sram_views_rejects,missing,SS_1p8V_25C TT_1p7V_25C,view TT_1p7V_25C of tiny is missing)
	$(call sram_views_rejects,unparsed,SS_1p8V_25C FF_1p8V_25C,tiny_FF_1p8V_25C.lib:19: unparsed line)
	$(call sram_views_rejects,unpaired,TT_1p8V_100C,cannot pair table dout0 cell_fall)
	@echo "sram_corner_views.py rejected every bad case, as it should"
