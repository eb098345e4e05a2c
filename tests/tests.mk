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
