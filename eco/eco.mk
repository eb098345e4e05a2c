# Degree-threshold revision of the lane

PYTHON    ?= python3
VERILATOR ?= verilator
THREADS   ?= 8

ECO         := build/eco
ECO_PATCH   := eco/deg_threshold.patch
ECO_BENCH   := $(ECO)/bench
ECO_RUNS    := $(notdir $(wildcard tests/cases/lane_eco/*))
ECO_MODELS  := tb/models/fakeram_256x64.v tb/models/fakeregfile_128x64.v tb/models/ICGx1_ASAP7_75t_R.v
eco_frozen  := $(shell $(PYTHON) scripts/design_files.py designs/igr_lane.json)
eco_lane_rtl := $(patsubst rtl/%,$(ECO)/rtl/%,$(eco_frozen))

.PHONY: eco-rtl eco-bench

eco-rtl: $(ECO)/rtl.stamp

# Stamp the patch, the frozen RTL and the bench by their content
$(ECO)/rtl.sig: $(ECO_PATCH) $(eco_frozen) FORCE
	$(call stamp,patch -F0)

$(ECO)/bench.sig: $(ECO)/rtl.sig $(ECO_MODELS) tb/igr_lane_tb.sv FORCE
	$(call stamp,$(shell $(VERILATOR) --version))

# Copy the frozen RTL and patch the copy, without fuzz
$(ECO)/rtl.stamp: $(ECO)/rtl.sig
	rm -rf $(ECO)/rtl
	mkdir -p $(ECO)
	cp -r rtl $(ECO)/rtl
	patch -p1 -s -F0 --no-backup-if-mismatch -d $(ECO) < $(ECO_PATCH)
	touch $@

# Build the lane bench on the patched copy
$(ECO_BENCH)/Vigr_lane_tb: $(ECO)/rtl.stamp $(ECO)/bench.sig
	mkdir -p $(ECO_BENCH)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(THREADS) \
	  --top-module igr_lane_tb -Mdir $(ECO_BENCH) \
	  $(eco_lane_rtl) $(ECO_MODELS) tb/igr_lane_tb.sv > $(ECO)/bench.log 2>&1 \
	  || { tail -30 $(ECO)/bench.log; exit 1; }
	touch $@

# Run every vector set of the revision, and stop at the first failure
eco-bench: $(ECO_BENCH)/Vigr_lane_tb
	@for run in $(ECO_RUNS); do \
	  echo "eco bench: $$run"; \
	  $< +revision=eco +test=$$run > $(ECO)/bench_$$run.log 2>&1; \
	  grep -E "BENCH (PASS|FAIL)" $(ECO)/bench_$$run.log; \
	  grep -q "BENCH PASS" $(ECO)/bench_$$run.log || { tail -20 $(ECO)/bench_$$run.log; exit 1; }; \
	done

# Top bench on the patched lane, the rest of the top as frozen
ECO_TOP_BENCH  := $(ECO)/top_bench
ECO_TOP_MODELS := $(wildcard tb/models/*.v)
eco_top_key     = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/igr_top.json"))["bench"]["$(1)"]))')
eco_top_files  := $(shell $(PYTHON) scripts/design_files.py designs/igr_top.json)
eco_top_frozen := $(filter-out $(eco_frozen),$(eco_top_files))
eco_top_rtl    := $(foreach file,$(eco_top_files),$(if $(filter $(file),$(eco_frozen)),$(ECO)/$(file),$(file)))
eco_top_tb     := $(call eco_top_key,files)
eco_top_runs   := $(call eco_top_key,plusargs)

.PHONY: eco-top-bench

$(ECO_TOP_BENCH)/bench.sig: $(ECO)/rtl.sig $(eco_top_frozen) $(ECO_TOP_MODELS) $(eco_top_tb) designs/igr_top.json FORCE
	$(call stamp,$(shell $(VERILATOR) --version))

# Build the top bench with the patched lane files
$(ECO_TOP_BENCH)/Vigr_top_tb: $(ECO)/rtl.stamp $(ECO_TOP_BENCH)/bench.sig
	mkdir -p $(ECO_TOP_BENCH)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(THREADS) \
	  --top-module igr_top_tb -Mdir $(ECO_TOP_BENCH) \
	  $(eco_top_rtl) $(ECO_TOP_MODELS) $(eco_top_tb) > $(ECO_TOP_BENCH)/build.log 2>&1 \
	  || { tail -30 $(ECO_TOP_BENCH)/build.log; exit 1; }
	touch $@

# Run every top run on the revision's vectors, and stop at the first failure
eco-top-bench: $(ECO_TOP_BENCH)/Vigr_top_tb
	@for plusarg in $(eco_top_runs); do \
	  run=$${plusarg#+test=}; \
	  echo "eco top bench: $$run"; \
	  $< +revision=eco $$plusarg > $(ECO_TOP_BENCH)/$$run.log 2>&1; \
	  grep -E "BENCH (PASS|FAIL)" $(ECO_TOP_BENCH)/$$run.log; \
	  grep -q "BENCH PASS" $(ECO_TOP_BENCH)/$$run.log || { tail -20 $(ECO_TOP_BENCH)/$$run.log; exit 1; }; \
	done

# Hold the revised lane's port timing to the base lane's at both corners, and see the check fail on a bad case
# The ECO changes no port, so every arc of every port counts as one that it must leave alone.
ECO_ARC_CORNERS := SS FF

.PHONY: eco-arcs

eco-arcs: build/igr_lane/views/igr_lane.lef $(ECO)/igr_lane/views/igr_lane.lef
	$(PYTHON) scripts/compare_arcs.py --limit 1 $(foreach corner,$(ECO_ARC_CORNERS),\
	  --pair $(corner) build/igr_lane/views/igr_lane_$(corner).lib $(ECO)/igr_lane/views/igr_lane_$(corner).lib)
	$(PYTHON) scripts/compare_arcs.py --pair SS tests/cases/arcs_bad/base.lib tests/cases/arcs_bad/revised.lib \
	  --expect tests/cases/arcs_bad/expected.txt
