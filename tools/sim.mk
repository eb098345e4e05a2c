# Simulator commands

POPPY       ?= poppy
SIM_THREADS ?= 2

# sim_rtl LIST TOP: compile and run a file list in four states, with one seed
sim_rtl = $(POPPY) sim -f $(1) --top $(2) --seed 1 --timescale 1ns/1ps \
  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# sim_gate LIST TOP: the same for a layout netlist on the kit's cell models, without their specify blocks
sim_gate = $(call sim_rtl,$(1),$(2)) -nospecify
