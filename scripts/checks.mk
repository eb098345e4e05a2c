# Scan shift, four-state and reset crossing checks

include tools/sim.mk

PYTHON     ?= python3
SCAN_STAGE ?= final

scan_lane_netlist = build/igr_lane/$(SCAN_STAGE).v
scan_top_netlist = build/igr_top/$(SCAN_STAGE).v

# scan_shift WORK OPTIONS: trace and shift the chains of a netlist, with the bench in WORK
scan_shift = $(PYTHON) scripts/scan_shift.py --work $(1) --simulator "$(call sim_gate,$(1)/files.f,scan_shift_tb)" $(2)

# xcheck WORK OPTIONS: run the top's four-state bench, with its file list in WORK
xcheck = $(PYTHON) scripts/xcheck_run.py --work $(1) --simulator "$(call sim_rtl,$(1)/files.f,igr_top_xcheck_tb)" $(2)

.PHONY: scan-shift scan-shift-lane scan-shift-top scan-shift-bad scan-shift-eco four-state four-state-bad
.PHONY: reset-crossings reset-crossings-bad

# Shift a pattern through every chain of each level's layout netlist
scan-shift: scan-shift-lane scan-shift-top

scan-shift-lane:
	$(call scan_shift,build/scan_lane,--netlist $(scan_lane_netlist))

scan-shift-top:
	$(call scan_shift,build/scan_top,--netlist $(scan_top_netlist) --block-netlist $(scan_lane_netlist))

# Shift a pattern through every chain of the lane's ECO revision
scan-shift-eco:
	$(call scan_shift,build/scan_eco,--netlist build/eco/igr_lane/final.v)

# Break lane chain 3 in copies of the netlist, once for the simulation and once for the trace
scan-shift-bad:
	$(call scan_shift,build/scan_bad_enable,--netlist $(scan_lane_netlist) --fault enable --fault-chain 3)
	$(call scan_shift,build/scan_bad_cut,--netlist $(scan_lane_netlist) --fault cut --fault-chain 3)

# Check the top's RTL for unknown control outputs after reset
four-state:
	$(call xcheck,build/xcheck_top)

# Leave rst_host_n undriven, which the check must catch
four-state-bad:
	$(call xcheck,build/xcheck_bad,--plusarg undriven_host_reset)

# Hold each reset to one flop of every other clock domain, on the top's elaborated RTL
# hin_ready is withdrawn at once on either reset, as the interface specification requires, and no
# flop of the block reads it.
reset-crossings:
	$(PYTHON) scripts/check_reset_crossings.py --design designs/igr_top.json --models $(wildcard tb/models/*.v) \
	  --domain clk_core=rst_core_n --domain clk_host=rst_host_n --port-at-once hin_ready \
	  --work build/reset_crossings

# See the check fail on a small design whose domain gates an enable with the other's reset
reset-crossings-bad:
	$(PYTHON) scripts/check_reset_crossings.py --design tests/cases/reset_crossing_bad/design.json \
	  --domain clk_a=rst_a_n --domain clk_b=rst_b_n --work build/reset_crossings_bad \
	  --expect tests/cases/reset_crossing_bad/expected.txt
