# Cell counts per unit

PYTHON      ?= python3
UNIT_STAGES ?= synth final

.PHONY: unit-counts unit-counts-bad

# Count each level's netlists by unit
unit-counts: $(foreach stage,$(UNIT_STAGES),build/igr_lane/units_$(stage).json build/igr_top/units_$(stage).json)

build/igr_lane/units_%.json: build/igr_lane/%.v scripts/unit_counts.py
	$(PYTHON) scripts/unit_counts.py $< --block igr_lane --json $@

build/igr_top/units_%.json: build/igr_top/%.v scripts/unit_counts.py
	$(PYTHON) scripts/unit_counts.py $< --block igr_top --json $@

# See the count fail on a netlist without a module and on a register outside every unit
unit-counts-bad:
	$(PYTHON) scripts/unit_counts.py tests/cases/unit_counts_bad/no_module.v --block igr_lane --expect module
	$(PYTHON) scripts/unit_counts.py tests/cases/unit_counts_bad/unknown_unit.v --block igr_lane --expect unit
