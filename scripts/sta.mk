# Flat timing and clock trees of the block

# Layouts and sessions
# STA_SOURCE=placed takes the flow's databases at STA_STAGE in place of the last sign-off run.
# Their parasitics are estimated from the placement up to the clock stage and extracted from route on.
STA_SOURCE     ?= signoff
STA_STAGE      ?= clock
STA_LANE_STAGE ?= $(STA_STAGE)
STA_TOP_STAGE  ?= $(STA_STAGE)
STA_CORNERS    ?= SS FF
STA_MODES      ?= func shift
STA_THREADS    ?= 3
STA_PENDING    ?= signoff/pending

# Clock limits of the specification in ps
# Lower one on the command line to see the check fail.
LANE_INSERTION_PS  ?= 380
BLOCK_INSERTION_PS ?= 650
LANE_SKEW_PS       ?= 60
BLOCK_SKEW_PS      ?= 120
HOST_SKEW_PS       ?= 60

# Clock-path slew limit in ps
# Left empty, it comes from set_max_transition -clock_path in each mode's constraints, the lane's
# pins held to the tighter of both levels' limits.
CLOCK_SLEW_PS ?=
CLOCK_BAD_CASE := tests/cases/clock_tree_bad

# Input folders, each with layout/final.v and parasitics/CORNER.spef as a sign-off run writes them
# Point STA_LANE_OUT or STA_TOP_OUT at a folder without them (build/sta_missing) to see the check fail.
STA_PARASITICS := build/sta_parasitics
ifeq ($(STA_SOURCE),signoff)
STA_TOP_OUT  ?= build/signoff/igr_top
STA_LANE_OUT ?= build/signoff/igr_lane
STA_RUN      ?= build/sta_flat/signoff
STA_CLOCKS   := propagated
# The top run's effective constraints, which name the reference register of each clock's budgets
STA_REFERENCE ?= $(STA_TOP_OUT)/timing
else ifeq ($(STA_SOURCE),placed)
STA_TOP_OUT  ?= $(STA_PARASITICS)/$(STA_TOP_STAGE)/igr_top
STA_LANE_OUT ?= $(STA_PARASITICS)/$(STA_LANE_STAGE)/igr_lane
STA_RUN      ?= build/sta_flat/top_$(STA_TOP_STAGE)_lane_$(STA_LANE_STAGE)
STA_CLOCKS   := $(if $(filter floorplan place,$(STA_TOP_STAGE) $(STA_LANE_STAGE)),ideal,propagated)
STA_REFERENCE := flat
else
$(error STA_SOURCE is signoff or placed, not $(STA_SOURCE))
endif

# Inputs, scripts and sessions
sta_inputs := $(foreach out,$(STA_TOP_OUT) $(STA_LANE_OUT),\
  $(out)/layout/final.v $(foreach corner,$(STA_CORNERS),$(out)/parasitics/$(corner).spef)) \
  $(if $(filter-out flat,$(STA_REFERENCE)),$(foreach mode,$(STA_MODES),$(foreach corner,$(STA_CORNERS),\
  $(STA_REFERENCE)/$(mode)/$(corner)/effective.sdc)))
sta_scripts := scripts/flat_timing.tcl scripts/clock_tree.tcl flow/lib.tcl \
  $(foreach mode,$(STA_MODES),constraints/igr_top.$(mode).sdc)
sta_sessions := $(foreach corner,$(STA_CORNERS),$(foreach mode,$(STA_MODES),$(STA_RUN)/$(corner).$(mode)))
sta_placed_inputs := $(if $(filter placed,$(STA_SOURCE)),$(filter $(STA_PARASITICS)/%,$(sta_inputs)))

$(STA_PARASITICS)/%: THREADS := $(STA_THREADS)
$(STA_RUN)/%: THREADS := $(STA_THREADS)

# Checks
.PHONY: flat-timing clock-tree clock-tree-bad

flat-timing: $(addsuffix /figures.tsv,$(sta_sessions))
	@$(PYTHON) scripts/sta_check.py timing --run $(STA_RUN) --corners $(STA_CORNERS) --modes $(STA_MODES) \
	  --pending $(STA_PENDING)

clock-tree: $(addsuffix /figures.tsv,$(sta_sessions))
	@$(PYTHON) scripts/sta_check.py clock --run $(STA_RUN) --corners $(STA_CORNERS) --modes $(STA_MODES) \
	  --pending $(STA_PENDING) \
	  --lane-insertion $(LANE_INSERTION_PS) --block-insertion $(BLOCK_INSERTION_PS) \
	  --lane-skew $(LANE_SKEW_PS) --block-skew $(BLOCK_SKEW_PS) --host-skew $(HOST_SKEW_PS) \
	  --slew-limit "$(CLOCK_SLEW_PS)" --top-sdc constraints/igr_top.MODE.sdc --lane-sdc constraints/igr_lane.MODE.sdc

# Judge the same sessions against the bad case's lower limits, under which every level must miss
clock-tree-bad: $(addsuffix /figures.tsv,$(sta_sessions))
	@$(PYTHON) scripts/sta_check.py clock --run $(STA_RUN) --corners $(STA_CORNERS) --modes $(STA_MODES) \
	  --pending $(STA_PENDING) \
	  --lane-insertion $(LANE_INSERTION_PS) --block-insertion $(BLOCK_INSERTION_PS) \
	  --lane-skew $(LANE_SKEW_PS) --block-skew $(BLOCK_SKEW_PS) --host-skew $(HOST_SKEW_PS) \
	  --top-sdc $(CLOCK_BAD_CASE)/top.sdc --lane-sdc $(CLOCK_BAD_CASE)/lane.sdc \
	  --expect $(CLOCK_BAD_CASE)/expected.txt

# Stamp a level's database by content, without asking make to rebuild it
# The flow reruns these databases, so a changed one is read again. The stem is STAGE/LEVEL.
$(STA_PARASITICS)/%/database.sig: FORCE
	@test -f build/$(notdir $*)/$(*D).odb || { echo "FAIL: build/$(notdir $*)/$(*D).odb is missing"; exit 1; }
	@mkdir -p $(@D)
	@$(PYTHON) scripts/stamp.py $@ build/$(notdir $*)/$(*D).odb scripts/sta_parasitics.tcl \
	  flow/$(notdir $*)/setup.tcl flow/lib.tcl --text "$(STA_CORNERS)"

# Write a level's netlist and parasitics from one reading of its database
$(STA_PARASITICS)/%/layout/final.v $(foreach corner,$(STA_CORNERS),$(STA_PARASITICS)/%/parasitics/$(corner).spef): \
  $(STA_PARASITICS)/%/database.sig
	@echo "writing the netlist and parasitics of $(notdir $*) at $(*D)"
	@STA_LEVEL=$(notdir $*) STA_STAGE=$(*D) STA_OUT=$(STA_PARASITICS)/$* STA_CORNERS="$(STA_CORNERS)" \
	  $(call layout,scripts/sta_parasitics.tcl,$(STA_PARASITICS)/$*/parasitics.log)

# Stamp the inputs of the flat sessions, and stop on any that is missing
$(STA_RUN)/inputs.sig: $(sta_placed_inputs) FORCE
	@missing=0; for file in $(sta_inputs); do \
	  if [ ! -f $$file ]; then echo "missing input $$file"; missing=1; fi; \
	done; \
	if [ $$missing = 1 ]; then echo "FAIL: the flat sessions lack inputs (STA_SOURCE=$(STA_SOURCE))"; exit 1; fi
	@mkdir -p $(@D)
	@$(PYTHON) scripts/stamp.py $@ $(sta_inputs) $(sta_scripts) --text "$(STA_CLOCKS)"

# Time one corner and mode of the flat block, in a session of its own
$(STA_RUN)/%/figures.tsv: $(STA_RUN)/inputs.sig
	@mkdir -p $(@D)
	@echo "flat session $(subst ., ,$*): $(STA_TOP_OUT) with four lanes of $(STA_LANE_OUT)"
	@STA_CORNER=$(word 1,$(subst ., ,$*)) STA_MODE=$(word 2,$(subst ., ,$*)) STA_RUN=$(@D) \
	  STA_TOP_OUT=$(STA_TOP_OUT) STA_LANE_OUT=$(STA_LANE_OUT) STA_CLOCKS=$(STA_CLOCKS) \
	  STA_REFERENCE=$(STA_REFERENCE) $(call layout,scripts/flat_timing.tcl,$(@D)/session.log)
	@grep -h "^flat timing\|^clock \|^flat session: clk" $(@D)/session.log
