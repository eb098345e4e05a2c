# Equivalence of netlists and RTL

EQUIV_STAGE ?= final
EQUIV_THREADS = 2
EQUIV_WALL = 1800
EQUIV_MEMORY = 9

# Work in the real folder behind build/, since eqcheck refuses a path through a link
EQUIV_ROOT := $(shell mkdir -p build && cd build && pwd -P)

# Libraries of synthesis, macros last
EQUIV_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT, \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeram7_256x256,$(EQUIV_LIB_DIR)/$(macro).lib)

# Hold scan and test in functional mode, with test mode at the top only
EQUIV_CONSTANTS_igr_lane = --constant scan_en=0
EQUIV_CONSTANTS_igr_top = --constant scan_en=0 --constant test_mode=0

# Swap one gate of the top's synthesized netlist, which the proof must find
EQUIV_BAD_SWAP = --swap AND2x2_ASAP7_75t_R=OR2x2_ASAP7_75t_R

# equiv_prepare BLOCK NETLIST FOLDER REF_OPTIONS NETLIST_OPTIONS [DESIGN] [STAGES]: write reference, netlist copy and job
define equiv_prepare
	@test -f $(2) || { echo "equiv: $(2) is missing, run the flow to that stage first"; exit 1; }
	@rm -rf $(3) && mkdir -p $(3)/in
	@echo "equiv: reference of $(1) from its RTL, in $(3)/in/ref.v"
	@$(GATESYN) ref --top $(1) $(4) --remove-port scan_out --threads $(EQUIV_THREADS) \
	  $(addprefix --lib ,$(EQUIV_LIBS)) --findings $(3)/in/ref.findings -o $(3)/in/ref.v \
	  $(shell $(PYTHON) scripts/design_files.py $(or $(6),designs/$(1).json)) > $(3)/ref.log 2>&1 \
	  || { tail -20 $(3)/ref.log; exit 1; }
	@$(PYTHON) tools/equiv.py netlist $(2) $(3)/in/net.v --top $(1) --remove-port scan_out $(5)
	@$(PYTHON) tools/equiv.py job $(or $(6),designs/$(1).json) $(3)/job.yaml $(addprefix --lib ,$(EQUIV_LIBS)) \
	  $(EQUIV_CONSTANTS_$(1)) --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL) --memory $(EQUIV_MEMORY) \
	  --hints $(or $(7),build/$(1)/stages)
endef

# equiv_run NAME FOLDER: run the job and pass on the exit of eqcheck, where only 0 is a proof
define equiv_run
	@echo "equiv: proving $(1) in $(2), by $(EQCHECK) --config job.yaml"
	@cd $(2) && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  $(PYTHON) $(CURDIR)/tools/equiv.py summary report.json --name "$(1)"; \
	  [ $$status -eq 0 ] || tail -12 eqcheck.out; exit $$status; }
endef

.PHONY: equiv equiv-synth equiv-bad equiv-lane equiv-top equiv-lane-synth equiv-top-synth equiv-eco equiv-eco-bad

# Hold eqcheck to two threads: the two levels go one after the other, also under -j
.NOTPARALLEL: equiv equiv-synth

equiv: equiv-lane equiv-top
equiv-synth: equiv-lane-synth equiv-top-synth

# Lane, last netlist of the flow
equiv-lane:
	$(call equiv_prepare,igr_lane,build/igr_lane/$(EQUIV_STAGE).v,$(EQUIV_ROOT)/equiv_lane_$(EQUIV_STAGE),,)
	$(call equiv_run,igr_lane $(EQUIV_STAGE),$(EQUIV_ROOT)/equiv_lane_$(EQUIV_STAGE))

# Top with the lane as a black box, last netlist of the flow
equiv-top:
	$(call equiv_prepare,igr_top,build/igr_top/$(EQUIV_STAGE).v,$(EQUIV_ROOT)/equiv_top_$(EQUIV_STAGE),--blackbox igr_lane,)
	$(call equiv_run,igr_top $(EQUIV_STAGE),$(EQUIV_ROOT)/equiv_top_$(EQUIV_STAGE))

# Synthesized netlists
equiv-lane-synth:
	$(call equiv_prepare,igr_lane,build/igr_lane/synth.v,$(EQUIV_ROOT)/equiv_lane_synth,,)
	$(call equiv_run,igr_lane synth,$(EQUIV_ROOT)/equiv_lane_synth)

equiv-top-synth:
	$(call equiv_prepare,igr_top,build/igr_top/synth.v,$(EQUIV_ROOT)/equiv_top_synth,--blackbox igr_lane,)
	$(call equiv_run,igr_top synth,$(EQUIV_ROOT)/equiv_top_synth)

# Top's synthesized netlist with one gate swapped: passes only on a proof of difference (exit 1)
equiv-bad:
	$(call equiv_prepare,igr_top,build/igr_top/synth.v,$(EQUIV_ROOT)/equiv_bad,--blackbox igr_lane,$(EQUIV_BAD_SWAP))
	@echo "equiv: proving igr_top with a swapped gate in $(EQUIV_ROOT)/equiv_bad"
	@cd $(EQUIV_ROOT)/equiv_bad && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  $(PYTHON) $(CURDIR)/tools/equiv.py summary report.json --name "igr_top bad"; tail -12 eqcheck.out; \
	  if [ $$status -eq 1 ]; then echo "equiv-bad: the swapped gate was found"; \
	  else echo "equiv-bad: expected exit 1 (not equivalent), got $$status"; exit 1; fi; }

# Lane ECO revision, edited layout against the patched RTL, with hints from its synthesis
equiv-eco: build/eco/igr_lane/final.odb build/eco/igr_lane/synth.v
	$(call equiv_prepare,igr_lane,build/eco/igr_lane/final.v,$(EQUIV_ROOT)/equiv_lane_eco,,,designs/igr_lane_eco.json,build/eco/igr_lane/stages)
	$(call equiv_run,igr_lane eco,$(EQUIV_ROOT)/equiv_lane_eco)

# Base lane's netlist against the patched RTL: passes only on a proof of difference (exit 1)
equiv-eco-bad: build/eco/igr_lane/synth.v
	$(call equiv_prepare,igr_lane,build/igr_lane/final.v,$(EQUIV_ROOT)/equiv_eco_bad,,,designs/igr_lane_eco.json,build/eco/igr_lane/stages)
	@echo "equiv: proving the base lane against the ECO RTL in $(EQUIV_ROOT)/equiv_eco_bad"
	@cd $(EQUIV_ROOT)/equiv_eco_bad && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  $(PYTHON) $(CURDIR)/tools/equiv.py summary report.json --name "igr_lane eco bad"; tail -12 eqcheck.out; \
	  if [ $$status -eq 1 ]; then echo "equiv-eco-bad: the base lane was found to differ"; \
	  else echo "equiv-eco-bad: expected exit 1 (not equivalent), got $$status"; exit 1; fi; }
