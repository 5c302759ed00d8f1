PIN_MAP_LEF ?= build/views/chinaberry_fhi.lef
PIN_MAP_CASES = tests/cases/pin_map
DOCS_DIR ?= build/docs

.PHONY: pin-map pin-map-bad

# pin table of the integration notes, from the hand-off LEF
pin-map: pin-map-bad
	python3 scripts/pin_map.py --lef $(PIN_MAP_LEF) --output doc/pin_map.rst

# a case must fail, and for its own fault: $(1) case, $(2) part of the message
define pin_map_rejects
	@if python3 scripts/pin_map.py --lef $(PIN_MAP_CASES)/$(1).lef --output $(DOCS_DIR)/pin_map_$(1).rst \
	    > $(DOCS_DIR)/pin_map_$(1).log 2>&1; then \
	  echo "pin_map.py passed $(PIN_MAP_CASES)/$(1).lef"; exit 1; fi
	@cat $(DOCS_DIR)/pin_map_$(1).log
	@grep -q '$(2)' $(DOCS_DIR)/pin_map_$(1).log || { echo "pin_map.py rejected $(1).lef for another reason"; exit 1; }
endef

# the generator must take the good case and reject a pin with no shape, a pin off every edge and a line it
# cannot read
pin-map-bad:
	@mkdir -p $(DOCS_DIR)
	@python3 scripts/pin_map.py --lef $(PIN_MAP_CASES)/good.lef --output $(DOCS_DIR)/pin_map_good.rst \
	  || { echo "pin_map.py failed on $(PIN_MAP_CASES)/good.lef"; exit 1; }
	$(call pin_map_rejects,no_shape,has no shape)
	$(call pin_map_rejects,off_edge,off every edge)
	$(call pin_map_rejects,unparsed,unparsed line)
	@echo "pin_map.py rejected every bad case, as it should"

# spare cell table of the integration notes, from the final layout, which the script also checks
SPARE_DEF ?= build/flow/final/$(DESIGN_NAME).def
SPARE_TABLE_ARGS = --lef $(SC_LEF) $(foreach lef,$(SRAM_LEFS),--lef $(lef)) --prefix $(SPARE_PREFIX) \
  --cells "$(SPARE_CELLS)" --small-cells "$(SPARE_SMALL_CELLS)" --tie $(TIE_CELL) \
  --trunks "$(CLOCK_TRUNKS) $(CLOCK_BUFFER_TRUNKS)" --reach $(SPARE_REACH) --share 1 3

.PHONY: spare-table spare-table-bad check-spares

spare-table: spare-table-bad
	python3 scripts/spare_cells.py $(SPARE_TABLE_ARGS) --def $(SPARE_DEF) --output doc/spare_cells.rst

# the spares of the final layout checked, and the committed table found to be that layout's
check-spares: spare-table-bad
	@mkdir -p $(DOCS_DIR)
	python3 scripts/spare_cells.py $(SPARE_TABLE_ARGS) --def $(SPARE_DEF) --output $(DOCS_DIR)/spare_cells.rst
	@cmp -s $(DOCS_DIR)/spare_cells.rst doc/spare_cells.rst || \
	  { diff $(DOCS_DIR)/spare_cells.rst doc/spare_cells.rst | head -10; echo "doc/spare_cells.rst is not the table of $(SPARE_DEF); run make spare-table"; exit 1; }
	@echo "the spare cells of $(SPARE_DEF) pass, and doc/spare_cells.rst is their table"

# the check must reject a spare that was resized and one that was left free to move
spare-table-bad: $(SPARE_DEF)
	@mkdir -p $(DOCS_DIR)
	sed -e 's/^\(    - $(SPARE_PREFIX)0\.inv_1 \)sky130_fd_sc_hd__inv_2 /\1sky130_fd_sc_hd__inv_4 /' \
	  -e 's/^\(    - $(SPARE_PREFIX)1\.nand2_1 .*\) FIXED /\1 PLACED /' $(SPARE_DEF) > $(DOCS_DIR)/spare_bad.def
	@if python3 scripts/spare_cells.py $(SPARE_TABLE_ARGS) --def $(DOCS_DIR)/spare_bad.def > $(DOCS_DIR)/spare_bad.log 2>&1; then \
	  echo "spare_cells.py passed a resized spare and a free one"; exit 1; fi
	@cat $(DOCS_DIR)/spare_bad.log
	@grep -q '$(SPARE_PREFIX)0 holds 14 cells, not the mix' $(DOCS_DIR)/spare_bad.log \
	  && grep -q '$(SPARE_PREFIX)1.nand2_1 is PLACED, not FIXED' $(DOCS_DIR)/spare_bad.log \
	  || { echo "spare_cells.py missed the resized or the free spare"; exit 1; }
	@echo "spare_cells.py rejected the resized and the free spare, as it should"
	sed -E 's/^(    - u_reset_core\.u_sync\.sync_stage1\$$_DFF_PN0_ .* )\( [0-9]+ [0-9]+ \)/\1( 1520000 700000 )/' \
	  $(SPARE_DEF) > $(DOCS_DIR)/spare_far.def
	@if python3 scripts/spare_cells.py $(SPARE_TABLE_ARGS) --def $(DOCS_DIR)/spare_far.def > $(DOCS_DIR)/spare_far.log 2>&1; then \
	  echo "spare_cells.py passed a register far from every cluster"; exit 1; fi
	@grep '1 registers stand farther than' $(DOCS_DIR)/spare_far.log \
	  || { cat $(DOCS_DIR)/spare_far.log; echo "spare_cells.py missed the far register"; exit 1; }
	@echo "spare_cells.py rejected a register moved far from every cluster, as it should"
