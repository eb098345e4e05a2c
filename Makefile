# Entresol-IGR build

.DEFAULT_GOAL := all

include tools/tools.mk
include eco/eco.mk
include tests/tests.mk
include tools/equiv.mk
include scripts/checks.mk
include scripts/sta.mk
include scripts/units.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:

LANE := build/igr_lane
TOP := build/igr_top
VIEW_CORNERS := SS TT FF
LANE_PLAN := 76000
TOP_PLAN := 26000

# Lane units that synthesis builds once each, as modules of their own
LANE_UNITS := fec_syndrome fec_ribm fec_chien fec_buffer fec_forney

lane_rtl := $(shell $(PYTHON) scripts/design_files.py designs/igr_lane.json)
top_rtl := $(shell $(PYTHON) scripts/design_files.py designs/igr_top.json)
layout_common := flow/lib.tcl $(LAYOUT_HOOKS) tools/tools.mk

# stamp: rewrite a stage's stamp when the content of its inputs changed
stamp = @mkdir -p $(@D) && $(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^) --text "$(1)"

.PHONY: all synth floorplan place clock route final views pictures check-floorplan check-eco eco eco-layout handoff early early-lane early-top lane top clean FORCE
FORCE:

all: final views pictures check-floorplan

synth: $(LANE)/counts.json $(TOP)/counts.json
floorplan: $(LANE)/floorplan.odb $(TOP)/floorplan.odb
place: $(LANE)/place.odb $(TOP)/place.odb
clock: $(LANE)/clock.odb $(TOP)/clock.odb
route: $(LANE)/route.odb $(TOP)/route.odb
final: $(LANE)/final.gds $(TOP)/final.gds
views: $(LANE)/views/igr_lane.lef
pictures: $(LANE)/place.png $(TOP)/place.png $(LANE)/final.png $(TOP)/final.png $(LANE)/final_small.png $(TOP)/final_small.png
lane: $(LANE)/counts.json $(LANE)/final.gds $(LANE)/views/igr_lane.lef
top: $(TOP)/counts.json $(TOP)/final.gds

# Lane synthesis
$(LANE)/synth.sig: $(lane_rtl) designs/igr_lane.json $(SYNTH_SCRIPT) constraints/igr_lane.func.sdc tools/tools.mk FORCE
	$(call stamp,$(shell $(SYNTH_TOOL)))

$(LANE)/synth.v: $(LANE)/synth.sig
	$(PYTHON) scripts/design_files.py designs/igr_lane.json | tr ' ' '\n' > $(LANE)/files.f
	$(call synth,$(LANE),igr_lane,,rst_core_n,constraints/igr_lane.func.sdc,$(LANE_UNITS))

$(LANE)/synth.borders.txt: $(LANE)/synth.v ;

$(LANE)/counts.json: $(LANE)/synth.v scripts/cell_counts.py
	$(PYTHON) scripts/cell_counts.py $< --json $@ --plan $(LANE_PLAN) --async-pattern u_rst_

# Lane floorplan, scan swap and power grid
$(LANE)/floorplan.sig: $(LANE)/synth.v flow/igr_lane/setup.tcl flow/igr_lane/floorplan.tcl flow/igr_lane/pdn.tcl constraints/igr_lane.func.sdc $(layout_common) FORCE
	$(call stamp,$(shell $(LAYOUT_TOOL)))

$(LANE)/floorplan.odb: $(LANE)/floorplan.sig
	$(call layout,flow/igr_lane/floorplan.tcl,$(LANE)/floorplan.log)

# Lane placement and scan chains
$(LANE)/place.sig: $(LANE)/floorplan.odb flow/igr_lane/setup.tcl flow/igr_lane/place.tcl constraints/igr_lane.func.sdc $(layout_common) FORCE
	$(call stamp,$(shell $(LAYOUT_TOOL)))

$(LANE)/place.odb: $(LANE)/place.sig
	$(call layout,flow/igr_lane/place.tcl,$(LANE)/place.log)

# Lane clock tree
$(LANE)/clock.sig: $(LANE)/place.odb flow/igr_lane/setup.tcl flow/igr_lane/clock.tcl constraints/igr_lane.func.sdc $(layout_common) FORCE
	$(call stamp,$(shell $(LAYOUT_TOOL)))

$(LANE)/clock.odb: $(LANE)/clock.sig
	$(call layout,flow/igr_lane/clock.tcl,$(LANE)/clock.log)

# Lane routing and repair on extracted wires
$(LANE)/route.sig: $(LANE)/clock.odb flow/igr_lane/setup.tcl flow/igr_lane/route.tcl constraints/igr_lane.func.sdc $(layout_common) FORCE
	$(call stamp,$(shell $(LAYOUT_TOOL)))

$(LANE)/route.odb: $(LANE)/route.sig
	$(call layout,flow/igr_lane/route.tcl,$(LANE)/route.log)

# Lane fill, final database and GDS
$(LANE)/final.sig: $(LANE)/route.odb flow/igr_lane/setup.tcl flow/igr_lane/final.tcl constraints/igr_lane.func.sdc $(layout_common) FORCE
	$(call stamp,$(shell $(LAYOUT_TOOL)))

$(LANE)/final.odb: $(LANE)/final.sig
	$(call layout,flow/igr_lane/final.tcl,$(LANE)/final.log)

$(LANE)/final.def $(LANE)/final.v $(LANE)/final.json: $(LANE)/final.odb ;

# Merge the cell layouts when the routed database or the merge script changed
$(LANE)/gds.sig: $(LANE)/final.odb flow/merge_gds.py FORCE
	$(call stamp,merge)

$(LANE)/final.gds: $(LANE)/gds.sig
	$(call merge_gds,$(LANE),$(KIT_GDS),$(KIT_LEFS) $(addprefix $(PLATFORM_DIR)/lef/,fakeram_256x64.lef fakeregfile_128x64.lef))

# Lane abstract and timing views for the top, one corner a session, from the routed lane
$(LANE)/views.sig: $(LANE)/final.odb flow/igr_lane/setup.tcl flow/igr_lane/views.tcl flow/open_pins.py constraints/igr_lane.func.sdc $(layout_common) FORCE
	$(call stamp,$(shell $(LAYOUT_TOOL)))

$(LANE)/views/igr_lane.lef: $(LANE)/views.sig
	@mkdir -p $(@D)
	for corner in $(VIEW_CORNERS); do \
	  export VIEW_CORNER=$$corner; $(call layout,flow/igr_lane/views.tcl,$(LANE)/views/$$corner.log); \
	done
	$(PYTHON) flow/open_pins.py $@

$(LANE)/views/igr_lane_%.lib: $(LANE)/views/igr_lane.lef ;

# Lane ECO: the degree-threshold revision, as edits of the routed lane
ECO_LANE := $(ECO)/igr_lane

$(eco_lane_rtl): $(ECO)/rtl.stamp ;

# Synthesize the patched RTL, the reference of the revision's equivalence proofs
# The FEC units are built with the times that the base run gave their ports, so those that the
# patch leaves alone come out as in the base netlist, and the proof compares like with like.
$(ECO_LANE)/synth.sig: $(eco_lane_rtl) designs/igr_lane_eco.json $(SYNTH_SCRIPT) constraints/igr_lane.func.sdc tools/tools.mk $(LANE)/synth.borders.txt FORCE
	$(call stamp,$(shell $(SYNTH_TOOL)))

$(ECO_LANE)/synth.v: $(ECO_LANE)/synth.sig
	$(PYTHON) scripts/design_files.py designs/igr_lane_eco.json | tr ' ' '\n' > $(ECO_LANE)/files.f
	$(call synth,$(ECO_LANE),igr_lane,,rst_core_n,constraints/igr_lane.func.sdc,$(LANE_UNITS),$(LANE)/synth.borders.txt)

# Edit, place and route the revision on the routed and filled lane
$(ECO_LANE)/final.sig: $(LANE)/final.odb flow/igr_lane/setup.tcl flow/igr_lane/eco.tcl $(dir $(LAYOUT_HOOKS))eco_hooks.tcl constraints/igr_lane.func.sdc $(layout_common) FORCE
	$(call stamp,$(shell $(LAYOUT_TOOL)))

$(ECO_LANE)/final.odb: $(ECO_LANE)/final.sig
	export ECO_DIR=$(ECO_LANE); $(call layout,flow/igr_lane/eco.tcl,$(ECO_LANE)/eco.log)

$(ECO_LANE)/final.def $(ECO_LANE)/final.v $(ECO_LANE)/final.json: $(ECO_LANE)/final.odb ;

$(ECO_LANE)/gds.sig: $(ECO_LANE)/final.odb flow/merge_gds.py FORCE
	$(call stamp,merge)

$(ECO_LANE)/final.gds: $(ECO_LANE)/gds.sig
	$(call merge_gds,$(ECO_LANE),$(KIT_GDS),$(KIT_LEFS) $(addprefix $(PLATFORM_DIR)/lef/,fakeram_256x64.lef fakeregfile_128x64.lef))

# Views of the revision for the top, one corner a session
$(ECO_LANE)/views.sig: $(ECO_LANE)/final.odb flow/igr_lane/setup.tcl flow/igr_lane/views.tcl flow/open_pins.py constraints/igr_lane.func.sdc $(layout_common) FORCE
	$(call stamp,$(shell $(LAYOUT_TOOL)))

$(ECO_LANE)/views/igr_lane.lef: $(ECO_LANE)/views.sig
	@mkdir -p $(@D)
	for corner in $(VIEW_CORNERS); do \
	  export VIEW_CORNER=$$corner VIEW_BUILD=$(ECO_LANE); $(call layout,flow/igr_lane/views.tcl,$(ECO_LANE)/views/$$corner.log); \
	done
	$(PYTHON) flow/open_pins.py $@

$(ECO_LANE)/views/igr_lane_%.lib: $(ECO_LANE)/views/igr_lane.lef ;

# Thumbnail of the revised lane, for its run records
$(ECO_LANE)/final_small.png: $(ECO_LANE)/final.odb flow/picture.tcl
	PICTURE_WIDTH=360 PICTURE_DEF=$(ECO_LANE)/final.def PICTURE_PNG=$@ $(call picture,flow/picture.tcl,$@)

# Top with the revision's lanes: the same layout, merged with the revised lane's GDS
ECO_TOP := $(ECO)/igr_top

$(ECO_TOP)/final.def: $(TOP)/final.odb
	@mkdir -p $(@D)
	cp $(TOP)/final.def $@

$(ECO_TOP)/gds.sig: $(ECO_TOP)/final.def $(ECO_LANE)/final.gds $(ECO_LANE)/views/igr_lane.lef flow/merge_gds.py FORCE
	$(call stamp,merge)

$(ECO_TOP)/final.gds: $(ECO_TOP)/gds.sig
	$(call merge_gds,$(ECO_TOP),$(KIT_GDS) $(ECO_LANE)/final.gds,$(KIT_LEFS) $(ECO_LANE)/views/igr_lane.lef $(addprefix $(PLATFORM_DIR)/lef/,fakeregfile_128x64.lef fakeram7_256x256.lef))

# Hold the revision to its frozen parts and its cell budget, and see the check fail on bad cases
check-eco: $(ECO_LANE)/final.odb
	$(PYTHON) scripts/check_eco.py --start $(LANE)/final.def --final $(ECO_LANE)/final.def --limit 400
	$(PYTHON) scripts/check_eco.py --start tests/cases/eco_bad/start.def --final tests/cases/eco_bad/final.def \
	  --limit 2 --expect tests/cases/eco_bad/expected.txt
	$(PYTHON) scripts/check_eco.py --start tests/cases/eco_budget_bad/start.def --final tests/cases/eco_budget_bad/final.def \
	  --limit 5 --expect tests/cases/eco_budget_bad/expected.txt

# Revision's netlist, layouts, views and thumbnail
# Keep these files under a phony target of their own. Under .SECONDARY make builds a missing file
# only after the phony prerequisites beside it have passed, so a failing eco-arcs left them unbuilt.
eco-layout: $(ECO_LANE)/synth.v $(ECO_LANE)/final.gds $(ECO_LANE)/views/igr_lane.lef $(ECO_TOP)/final.gds $(ECO_LANE)/final_small.png

eco: eco-bench eco-top-bench eco-layout check-eco eco-arcs

# Hand-off views of each revision for chip integration
# Each top's views come from the layout that its sign-off configuration names, with sign-off's parasitics.
HANDOFF := build/handoff
VIEW_TOLERANCE_PS := 2
signoff_def = $(shell $(PYTHON) -c 'import tomllib; print(tomllib.load(open("signoff/$(1).toml", "rb"))["files"]["def"])')
TOP_DEF := $(call signoff_def,igr_top)
ECO_TOP_DEF := $(call signoff_def,igr_top_eco)
LANE_DEF := $(call signoff_def,igr_lane)
ECO_LANE_DEF := $(call signoff_def,igr_lane_eco)
view_spefs = $(foreach corner,$(VIEW_CORNERS),build/signoff/$(1)/parasitics/$(corner).spef)

# Stop with the reason where a sign-off run's parasitics are missing
build/signoff/%.spef:
	@echo "$@ is missing: the views read the parasitics of a whole sign-off run, which make signoff writes"; exit 1

# top_views DIR DEF LANE_VIEWS RUN: write the top's abstract, netlist and timing views, one corner a session
define top_views
	@mkdir -p $(1)
	for corner in $(VIEW_CORNERS); do \
	  export VIEW_CORNER=$$corner VIEW_DIR=$(1) VIEW_DEF=$(2) VIEW_LANE=$(3) VIEW_SPEF=$(4)/parasitics/$$corner.spef; \
	  echo "views of the top at $$corner from $(2)"; \
	  $(call layout,flow/igr_top/views.tcl,$(1)/$$corner.log); \
	done
	$(PYTHON) flow/open_pins.py $(1)/igr_top.lef
endef

# view_check DIR DEF LANE_VIEWS RUN: time the ports of the routed top and of each view, compare them, and see a bad case fail
define view_check
	for corner in $(VIEW_CORNERS); do for source in routed view; do \
	  export VIEW_SOURCE=$$source VIEW_CORNER=$$corner VIEW_DIR=$(1) VIEW_DEF=$(2) VIEW_LANE=$(3) VIEW_SPEF=$(4)/parasitics/$$corner.spef; \
	  echo "port timing of the $$source top at $$corner"; \
	  $(call layout,scripts/view_timing.tcl,$(1)/$$source.$$corner.log); \
	done; done
	$(PYTHON) scripts/check_views.py --dir $(1) --corners $(VIEW_CORNERS) --tolerance $(VIEW_TOLERANCE_PS) --json $@
	$(PYTHON) scripts/check_views.py --dir tests/cases/views_bad --corners SS --tolerance $(VIEW_TOLERANCE_PS) \
	  --expect tests/cases/views_bad/expected.txt
endef

# lane_view_check DIR DEF RUN: time the ports of the routed lane and of each view, fail where a view is optimistic, and see a bad case fail
# A view that asks more of a port than the routed lane is safe for the top, which times the lanes
# through these views, so that side is listed and passes.
define lane_view_check
	for corner in $(VIEW_CORNERS); do for source in routed view; do \
	  export VIEW_BLOCK=igr_lane VIEW_SOURCE=$$source VIEW_CORNER=$$corner VIEW_DIR=$(1) VIEW_DEF=$(2) VIEW_SPEF=$(3)/parasitics/$$corner.spef; \
	  echo "port timing of the $$source lane at $$corner"; \
	  $(call layout,scripts/view_timing.tcl,$(1)/$$source.$$corner.log); \
	done; done
	$(PYTHON) scripts/check_views.py --dir $(1) --corners $(VIEW_CORNERS) --tolerance $(VIEW_TOLERANCE_PS) --optimistic-only --json $@
	$(PYTHON) scripts/check_views.py --dir tests/cases/lane_views_bad --corners SS --tolerance $(VIEW_TOLERANCE_PS) \
	  --optimistic-only --expect tests/cases/lane_views_bad/expected.txt
endef

# lane_signoff_views DIR BUILD RUN: write a lane's timing views from its sign-off run's parasitics, one corner a session
# The abstract is the flow's, which the top's layout placed, copied beside them.
define lane_signoff_views
	@mkdir -p $(1)
	for corner in $(VIEW_CORNERS); do \
	  export VIEW_CORNER=$$corner VIEW_BUILD=$(2) VIEW_DIR=$(1) VIEW_SPEF=$(3)/parasitics/$$corner.spef; \
	  echo "lane views at $$corner from $(2)/final.odb with the parasitics of $(3)"; \
	  $(call layout,flow/igr_lane/signoff_views.tcl,$(1)/$$corner.log); \
	done
	cp $(2)/views/igr_lane.lef $(1)/igr_lane.lef
endef

# Lane views for the top's sign-off and the hand-off, from the lane's sign-off parasitics
$(LANE)/signoff_views.sig: $(LANE)/final.odb $(LANE)/views/igr_lane.lef $(call view_spefs,igr_lane) flow/igr_lane/setup.tcl flow/igr_lane/signoff_views.tcl constraints/igr_lane.func.sdc $(layout_common) FORCE
	$(call stamp,$(shell $(LAYOUT_TOOL)))

$(LANE)/signoff_views/igr_lane.lef: $(LANE)/signoff_views.sig
	$(call lane_signoff_views,$(@D),$(LANE),build/signoff/igr_lane)

$(LANE)/signoff_views/igr_lane_%.lib: $(LANE)/signoff_views/igr_lane.lef ;

$(ECO_LANE)/signoff_views.sig: $(ECO_LANE)/final.odb $(ECO_LANE)/views/igr_lane.lef $(call view_spefs,igr_lane_eco) flow/igr_lane/setup.tcl flow/igr_lane/signoff_views.tcl constraints/igr_lane.func.sdc $(layout_common) FORCE
	$(call stamp,$(shell $(LAYOUT_TOOL)))

$(ECO_LANE)/signoff_views/igr_lane.lef: $(ECO_LANE)/signoff_views.sig
	$(call lane_signoff_views,$(@D),$(ECO_LANE),build/signoff/igr_lane_eco)

$(ECO_LANE)/signoff_views/igr_lane_%.lib: $(ECO_LANE)/signoff_views/igr_lane.lef ;

$(LANE)/signoff_views/check.json: $(LANE)/signoff_views/igr_lane.lef $(LANE_DEF) $(call view_spefs,igr_lane) scripts/view_timing.tcl scripts/port_slack.tcl scripts/check_views.py
	$(call lane_view_check,$(@D),$(LANE_DEF),build/signoff/igr_lane)

$(ECO_LANE)/signoff_views/check.json: $(ECO_LANE)/signoff_views/igr_lane.lef $(ECO_LANE_DEF) $(call view_spefs,igr_lane_eco) scripts/view_timing.tcl scripts/port_slack.tcl scripts/check_views.py
	$(call lane_view_check,$(@D),$(ECO_LANE_DEF),build/signoff/igr_lane_eco)

.PHONY: lane-views lane-views-eco lane-signoff-views lane-signoff-views-eco
lane-signoff-views: $(LANE)/signoff_views/igr_lane.lef
lane-signoff-views-eco: $(ECO_LANE)/signoff_views/igr_lane.lef
lane-views: $(LANE)/signoff_views/check.json
lane-views-eco: $(ECO_LANE)/signoff_views/check.json

$(TOP)/views.sig: $(TOP_DEF) $(LANE)/signoff_views/igr_lane.lef $(call view_spefs,igr_top) flow/igr_top/setup.tcl flow/igr_top/views.tcl $(dir $(LAYOUT_HOOKS))view_hooks.tcl constraints/igr_top.func.sdc $(layout_common) FORCE
	$(call stamp,$(shell $(LAYOUT_TOOL)))

$(TOP)/views/igr_top.lef: $(TOP)/views.sig
	$(call top_views,$(@D),$(TOP_DEF),$(LANE)/signoff_views,build/signoff/igr_top)

$(TOP)/views/check.json: $(TOP)/views/igr_top.lef scripts/view_timing.tcl scripts/port_slack.tcl scripts/check_views.py
	$(call view_check,$(@D),$(TOP_DEF),$(LANE)/signoff_views,build/signoff/igr_top)

$(ECO_TOP)/views.sig: $(ECO_TOP_DEF) $(ECO_LANE)/signoff_views/igr_lane.lef $(call view_spefs,igr_top_eco) flow/igr_top/setup.tcl flow/igr_top/views.tcl $(dir $(LAYOUT_HOOKS))view_hooks.tcl constraints/igr_top.func.sdc $(layout_common) FORCE
	$(call stamp,$(shell $(LAYOUT_TOOL)))

$(ECO_TOP)/views/igr_top.lef: $(ECO_TOP)/views.sig
	$(call top_views,$(@D),$(ECO_TOP_DEF),$(ECO_LANE)/signoff_views,build/signoff/igr_top_eco)

$(ECO_TOP)/views/check.json: $(ECO_TOP)/views/igr_top.lef scripts/view_timing.tcl scripts/port_slack.tcl scripts/check_views.py
	$(call view_check,$(@D),$(ECO_TOP_DEF),$(ECO_LANE)/signoff_views,build/signoff/igr_top_eco)

# Gather each revision's views, held to the checksums that sign-off read, and write the manifest
$(HANDOFF)/base/manifest.json: $(TOP)/views/check.json $(LANE)/signoff_views/check.json $(LANE)/final.gds $(TOP)/final.gds scripts/handoff.py FORCE
	$(PYTHON) scripts/handoff.py --revision base --lane igr_lane --top igr_top --top-views $(TOP)/views --out $(@D)

$(HANDOFF)/eco/manifest.json: $(ECO_TOP)/views/check.json $(ECO_LANE)/signoff_views/check.json $(ECO_LANE)/final.gds $(ECO_TOP)/final.gds scripts/handoff.py FORCE
	$(PYTHON) scripts/handoff.py --revision eco --lane igr_lane_eco --top igr_top_eco --top-views $(ECO_TOP)/views --out $(@D)

# See the gathering fail on a bad case: a changed lane view, files missing and a bench figure left out
handoff: $(HANDOFF)/base/manifest.json $(HANDOFF)/eco/manifest.json
	$(PYTHON) scripts/handoff.py --revision bad --lane lane --top top --configs tests/cases/handoff_bad/configs \
	  --runs tests/cases/handoff_bad/signoff --top-views tests/cases/handoff_bad/views --out build/handoff_bad \
	  --expect tests/cases/handoff_bad/expected.txt

# See the view checks and the hand-off gathering fail on their bad cases, with no layout built
.PHONY: view-checks-bad
view-checks-bad:
	$(PYTHON) scripts/check_views.py --dir tests/cases/views_bad --corners SS --tolerance $(VIEW_TOLERANCE_PS) \
	  --expect tests/cases/views_bad/expected.txt
	$(PYTHON) scripts/check_views.py --dir tests/cases/lane_views_bad --corners SS --tolerance $(VIEW_TOLERANCE_PS) \
	  --optimistic-only --expect tests/cases/lane_views_bad/expected.txt
	$(PYTHON) scripts/handoff.py --revision bad --lane lane --top top --configs tests/cases/handoff_bad/configs \
	  --runs tests/cases/handoff_bad/signoff --top-views tests/cases/handoff_bad/views --out build/handoff_bad \
	  --expect tests/cases/handoff_bad/expected.txt

# Top synthesis, with the lane as a black box
$(TOP)/synth.sig: $(top_rtl) designs/igr_top.json $(SYNTH_SCRIPT) constraints/igr_top.func.sdc tools/tools.mk FORCE
	$(call stamp,$(shell $(SYNTH_TOOL)))

$(TOP)/synth.v: $(TOP)/synth.sig
	$(PYTHON) scripts/design_files.py designs/igr_top.json | tr ' ' '\n' > $(TOP)/files.f
	$(call synth,$(TOP),igr_top,igr_lane,rst_core_n rst_host_n,constraints/igr_top.func.sdc)

$(TOP)/counts.json: $(TOP)/synth.v scripts/cell_counts.py
	$(PYTHON) scripts/cell_counts.py $< --json $@ --plan $(TOP_PLAN) --async-pattern u_rst_

# Top floorplan, scan swap and power grid
$(TOP)/floorplan.sig: $(TOP)/synth.v $(LANE)/views/igr_lane.lef flow/igr_top/setup.tcl flow/igr_top/floorplan.tcl flow/igr_top/pdn.tcl constraints/igr_top.func.sdc $(layout_common) FORCE
	$(call stamp,$(shell $(LAYOUT_TOOL)))

$(TOP)/floorplan.odb: $(TOP)/floorplan.sig
	$(call layout,flow/igr_top/floorplan.tcl,$(TOP)/floorplan.log)

# Top placement and scan chains
$(TOP)/place.sig: $(TOP)/floorplan.odb $(LANE)/views/igr_lane_SS.lib flow/igr_top/setup.tcl flow/igr_top/place.tcl constraints/igr_top.func.sdc $(layout_common) FORCE
	$(call stamp,$(shell $(LAYOUT_TOOL)))

$(TOP)/place.odb: $(TOP)/place.sig
	$(call layout,flow/igr_top/place.tcl,$(TOP)/place.log)

# Top clock trees
$(TOP)/clock.sig: $(TOP)/place.odb $(LANE)/views/igr_lane_SS.lib $(LANE)/final.json flow/igr_top/setup.tcl flow/igr_top/clock.tcl constraints/igr_top.func.sdc $(layout_common) FORCE
	$(call stamp,$(shell $(LAYOUT_TOOL)))

$(TOP)/clock.odb: $(TOP)/clock.sig
	$(call layout,flow/igr_top/clock.tcl,$(TOP)/clock.log)

# Top routing and repair on extracted wires
$(TOP)/route.sig: $(TOP)/clock.odb $(LANE)/views/igr_lane_SS.lib $(LANE)/final.json flow/igr_top/setup.tcl flow/igr_top/route.tcl constraints/igr_top.func.sdc $(layout_common) FORCE
	$(call stamp,$(shell $(LAYOUT_TOOL)))

$(TOP)/route.odb: $(TOP)/route.sig
	$(call layout,flow/igr_top/route.tcl,$(TOP)/route.log)

# Top fill, final database and GDS, with the routed lane merged in
$(TOP)/final.sig: $(TOP)/route.odb $(LANE)/views/igr_lane_SS.lib $(LANE)/final.json flow/igr_top/setup.tcl flow/igr_top/final.tcl constraints/igr_top.func.sdc $(layout_common) FORCE
	$(call stamp,$(shell $(LAYOUT_TOOL)))

$(TOP)/final.odb: $(TOP)/final.sig
	$(call layout,flow/igr_top/final.tcl,$(TOP)/final.log)

$(TOP)/final.def $(TOP)/final.v: $(TOP)/final.odb ;

$(TOP)/gds.sig: $(TOP)/final.odb $(LANE)/final.gds flow/merge_gds.py FORCE
	$(call stamp,merge)

$(TOP)/final.gds: $(TOP)/gds.sig
	$(call merge_gds,$(TOP),$(KIT_GDS) $(LANE)/final.gds,$(KIT_LEFS) $(LANE)/views/igr_lane.lef $(addprefix $(PLATFORM_DIR)/lef/,fakeregfile_128x64.lef fakeram7_256x256.lef))

# Pictures of the placed and routed blocks
$(LANE)/place.png: $(LANE)/place.odb flow/picture.tcl
	PICTURE_DEF=$(LANE)/place.def PICTURE_PNG=$@ $(call picture,flow/picture.tcl,$@)

$(TOP)/place.png: $(TOP)/place.odb flow/picture.tcl
	PICTURE_DEF=$(TOP)/place.def PICTURE_PNG=$@ PICTURE_LEFS=$(LANE)/views/igr_lane.lef $(call picture,flow/picture.tcl,$@)

$(LANE)/final.png: $(LANE)/final.odb flow/picture.tcl
	PICTURE_DEF=$(LANE)/final.def PICTURE_PNG=$@ $(call picture,flow/picture.tcl,$@)

$(TOP)/final.png: $(TOP)/final.odb flow/picture.tcl
	PICTURE_DEF=$(TOP)/final.def PICTURE_PNG=$@ PICTURE_LEFS=$(LANE)/views/igr_lane.lef $(call picture,flow/picture.tcl,$@)

# Thumbnails of the routed blocks, for the README and the run records
$(LANE)/final_small.png: $(LANE)/final.odb flow/picture.tcl
	PICTURE_WIDTH=360 PICTURE_DEF=$(LANE)/final.def PICTURE_PNG=$@ $(call picture,flow/picture.tcl,$@)

$(TOP)/final_small.png: $(TOP)/final.odb flow/picture.tcl
	PICTURE_WIDTH=720 PICTURE_DEF=$(TOP)/final.def PICTURE_PNG=$@ PICTURE_LEFS=$(LANE)/views/igr_lane.lef $(call picture,flow/picture.tcl,$@)

# Floorplan and scan targets, on the placed blocks and on a bad case that must fail
check-floorplan: $(LANE)/place.odb $(TOP)/place.odb
	$(PYTHON) scripts/check_floorplan.py --block igr_lane --def $(LANE)/place.def
	$(PYTHON) scripts/check_floorplan.py --block igr_top --def $(TOP)/place.def --lef $(LANE)/views/igr_lane.lef
	$(PYTHON) scripts/check_floorplan.py --block igr_lane --def tests/cases/floorplan_bad/igr_lane.def \
	  --expect tests/cases/floorplan_bad/expected.txt
	$(PYTHON) scripts/check_floorplan.py --block igr_top --def tests/cases/floorplan_bad/igr_top.def \
	  --lef $(LANE)/views/igr_lane.lef --expect tests/cases/floorplan_bad/expected_top.txt

# Constraints and taps of each placed level
early: early-lane early-top

early-lane: $(LANE)/place.odb
	$(SIGNOFF) run signoff/igr_lane.toml --early $(LANE)/place.def

early-top: $(TOP)/place.odb
	$(SIGNOFF) run signoff/igr_top.toml --early $(TOP)/place.def

clean:
	rm -rf $(LANE) $(TOP)

# Sign-off of every level, with the project's own checks beside it
# The four sign-off runs go one at a time, each level after the block that it places: the top's run
# takes the lane's power from the lane's run and asks that a run of the lane's own judged the GDS
# that it places (its levels check), so igr_top runs after igr_lane and igr_top_eco after
# igr_lane_eco. The project's checks run in a second chain at the same time, each into its own log
# under build/signoff_steps/. Each lane's timing views for its top are written from the lane run's
# parasitics before the top's run starts. flat-timing, clock-tree and lane-views read the parasitics
# of the igr_lane and igr_top runs, so they start once both are done; lane-views-eco once the
# revision's runs are. Every step runs even when an earlier one fails (a
# listed miss such as eco-arcs must not stop the runs), and the target fails at the end if any did.
# make signoff SIGNOFF_FLAGS=--release applies the release bars and compares the figures with
# runs/signoff.csv in place of recording them.
SIGNOFF_FLAGS ?= --record
SIGNOFF_CORES ?= 11
SIGNOFF_RUNS := igr_lane igr_top igr_lane_eco igr_top_eco
SIGNOFF_CHECKS := check-floorplan check-stage scan-shift four-state reset-crossings equiv lane-bench \
  eco-bench eco-top-bench check-eco eco-arcs scan-shift-eco equiv-eco
SIGNOFF_LATE_CHECKS := flat-timing clock-tree lane-views
STEPS := build/signoff_steps

.PHONY: signoff check-stage
check-stage: $(LANE)/final.odb $(TOP)/final.odb
	$(PYTHON) scripts/check_stage.py --block igr_lane --stage final
	$(PYTHON) scripts/check_stage.py --block igr_top --stage final

signoff: final views pictures eco-layout
	@set -o pipefail; rm -rf $(STEPS); mkdir -p $(STEPS); : > $(STEPS)/failed; \
	check() { for t in "$$@"; do \
	    if $(MAKE) --no-print-directory $$t > $(STEPS)/$$t.log 2>&1; then echo "--- $$t passed"; \
	    else echo "--- $$t FAILED (log $(STEPS)/$$t.log)"; echo $$t >> $(STEPS)/failed; fi; done; }; \
	check $(SIGNOFF_CHECKS) > $(STEPS)/checks.out & checks=$$!; late=; late_eco=; \
	for run in $(SIGNOFF_RUNS); do \
	  echo "=== $(SIGNOFF) run signoff/$$run.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)"; \
	  if $(SIGNOFF) run signoff/$$run.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) 2>&1 | tee $(STEPS)/$$run.log; \
	  then echo "--- $$run passed"; else echo "--- $$run FAILED"; echo $$run >> $(STEPS)/failed; fi; \
	  case $$run in \
	    igr_lane) check lane-signoff-views;; \
	    igr_lane_eco) check lane-signoff-views-eco;; \
	    igr_top) check $(SIGNOFF_LATE_CHECKS) > $(STEPS)/late.out & late=$$!;; \
	    igr_top_eco) check lane-views-eco > $(STEPS)/late_eco.out & late_eco=$$!;; \
	  esac; \
	done; \
	wait $$checks $$late $$late_eco; echo "=== project checks"; cat $(STEPS)/checks.out $(STEPS)/late.out $(STEPS)/late_eco.out 2>/dev/null; \
	failed=$$(wc -l < $(STEPS)/failed); \
	echo "sign-off steps failed: $$failed $$(tr '\n' ' ' < $(STEPS)/failed)"; [ $$failed -eq 0 ]
