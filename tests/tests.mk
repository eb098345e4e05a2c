# Model and unit tests

PYTHON    ?= python3
VERILATOR ?= verilator
THREADS   ?= 8

FEC_TB := build/fec_tb

.PHONY: test-model test-fec

# Run the reference model's own tests
test-model:
	$(PYTHON) -m pytest -q tests/model

# Build and run the FEC decoder's unit bench
$(FEC_TB)/bench.sig: tests/fec/fec_tb.f $(shell cat tests/fec/fec_tb.f) FORCE
	$(call stamp,$(shell $(VERILATOR) --version))

$(FEC_TB)/Vfec_tb: $(FEC_TB)/bench.sig
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(THREADS) \
	  --top-module fec_tb -Mdir $(FEC_TB) -f tests/fec/fec_tb.f > $(FEC_TB)/build.log 2>&1 \
	  || { tail -30 $(FEC_TB)/build.log; exit 1; }
	touch $@

test-fec: $(FEC_TB)/Vfec_tb
	$< > $(FEC_TB)/run.log 2>&1 || { tail -20 $(FEC_TB)/run.log; exit 1; }
	grep -E "BENCH (PASS|FAIL)" $(FEC_TB)/run.log
	grep -q "BENCH PASS" $(FEC_TB)/run.log

# Build the lane bench on the frozen RTL and run every vector set of the base revision
# Sign-off's own bench takes at most twelve runs, so the runs past them are run here.
LANE_BENCH  := build/lane_bench
LANE_RUNS   := $(notdir $(wildcard tests/cases/lane/*))
lane_models := tb/models/fakeram_256x64.v tb/models/fakeregfile_128x64.v tb/models/ICGx1_ASAP7_75t_R.v
lane_rtl    := $(shell $(PYTHON) scripts/design_files.py designs/igr_lane.json)

.PHONY: lane-bench

$(LANE_BENCH)/bench.sig: $(lane_rtl) $(lane_models) tb/igr_lane_tb.sv FORCE
	$(call stamp,$(shell $(VERILATOR) --version))

$(LANE_BENCH)/Vigr_lane_tb: $(LANE_BENCH)/bench.sig
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(THREADS) \
	  --top-module igr_lane_tb -Mdir $(LANE_BENCH) \
	  $(lane_rtl) $(lane_models) tb/igr_lane_tb.sv > $(LANE_BENCH)/build.log 2>&1 \
	  || { tail -30 $(LANE_BENCH)/build.log; exit 1; }
	touch $@

lane-bench: $(LANE_BENCH)/Vigr_lane_tb
	@for run in $(LANE_RUNS); do \
	  echo "lane bench: $$run"; \
	  $< +test=$$run > $(LANE_BENCH)/$$run.log 2>&1; \
	  grep -E "BENCH (PASS|FAIL)" $(LANE_BENCH)/$$run.log; \
	  grep -q "BENCH PASS" $(LANE_BENCH)/$$run.log || { tail -20 $(LANE_BENCH)/$$run.log; exit 1; }; \
	done
