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

# Threads of one heavy run
THREADS ?= 8
export THREADS

# Synthesis
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_TOOL   = $(GATESYN) --version

# synth BLOCK TOP BLACKBOX RESETS: run the synthesis script on the file list in build/BLOCK
define synth
	SYNTH_TOP=$(2) SYNTH_BLACKBOX="$(3)" SYNTH_RESETS="$(4)" SYNTH_DIR=build/$(1) \
	SYNTH_SDC=constraints/$(1).func.sdc \
	$(GATESYN) --run-record build/$(1)/synth.record.json $(SYNTH_SCRIPT) > build/$(1)/synth.log 2>&1 \
	  || { tail -30 build/$(1)/synth.log; exit 1; }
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
