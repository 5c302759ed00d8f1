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
