# Tool names and kit paths

GATESYN  ?= gatesyn
LAYPNR   ?= laypnr
POPPY    ?= poppy
EQCHECK  ?= eqcheck
OPENROAD ?= openroad
SIGNOFF  ?= signoff
PYTHON   ?= python3

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# Python with KLayout's module, for the GDS merge
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)

# Threads of one heavy run
THREADS ?= 8
export THREADS

# Synthesis
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_TOOL   = $(GATESYN) --version

# synth DIR TOP BLACKBOX RESETS SDC [UNITS] [BORDERS]: run the synthesis script on the file list in DIR
# UNITS are modules built once each, and BORDERS an earlier run's times at their ports.
define synth
	SYNTH_TOP=$(2) SYNTH_BLACKBOX="$(3)" SYNTH_RESETS="$(4)" SYNTH_DIR=$(1) SYNTH_SDC=$(5) \
	SYNTH_KEEP="$(6)" SYNTH_BORDERS="$(7)" \
	$(GATESYN) --run-record $(1)/synth.record.json $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 \
	  || { tail -30 $(1)/synth.log; exit 1; }
endef

# Layout: one stage script in one session
LAYOUT_TOOL  = $(LAYPNR) -version
LAYOUT_HOOKS = tools/hooks.tcl
export LAYOUT_HOOKS

# layout SCRIPT LOG: run one stage of the layout
layout = $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit -log $(2) $(1) > /dev/null 2>&1 || { tail -40 $(2); exit 1; }

# picture SCRIPT PNG: draw a layout with the open tools
define picture
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit $(1) \
	  > $(basename $(2)).picture.log 2>&1 || { tail -20 $(basename $(2)).picture.log; exit 1; }
endef

# Kit files that the GDS merge reads in place
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS  = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# merge_gds DIR GDS LEFS: merge DIR/final.def with the cell layouts into DIR/final.gds
define merge_gds
	$(KLAYOUT_PYTHON) flow/merge_gds.py --def $(1)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(3)) $(addprefix --gds ,$(2)) --allow-empty 'fake.*' --out $(1)/final.gds \
	  > $(1)/final.gds.log 2>&1 || { tail -20 $(1)/final.gds.log; exit 1; }
endef
