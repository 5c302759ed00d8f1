POWER_RUN ?= build/signoff/chinaberry_fhi
POWER_BEFORE ?=
POWER_DIR ?= build/power
POWER_CASES = tests/cases/power

.PHONY: power-split power-split-bad

# power of a sign-off run by group, macro port and unit, against POWER_BEFORE when it is given
power-split: power-split-bad
	@mkdir -p $(POWER_DIR)
	python3 scripts/power_split.py $(POWER_RUN) --output $(POWER_DIR)/power_split.rst --csv $(POWER_DIR)/power_split.csv \
	  $(if $(POWER_BEFORE),--compare $(POWER_BEFORE))

# the split must refuse an instance table with a truncated line
power-split-bad:
	@mkdir -p $(POWER_DIR)
	@if python3 scripts/power_split.py $(POWER_CASES)/garbled --output $(POWER_DIR)/garbled.rst \
	    > $(POWER_DIR)/garbled.log 2>&1; then \
	  echo "power_split.py passed $(POWER_CASES)/garbled"; exit 1; fi
	@cat $(POWER_DIR)/garbled.log
	@grep -q 'instances.tsv line 5: unparsed line' $(POWER_DIR)/garbled.log \
	  || { echo "power_split.py rejected $(POWER_CASES)/garbled for another reason"; exit 1; }
	@echo "power_split.py rejected the truncated line, as it should"
