# Top level iris_rdu: partition abstract, synthesis, floorplan, scan, power grid, placement
# Included by the Makefile. A stage reruns when the content of one of its inputs changes.

top := build/iris_rdu
top_stage := flow/common/stage.sh
# The top's own thread count, so that it can run beside the partition's stages without
# changing their command lines
TOP_CORES ?= 6
top_openroad = openroad -exit -no_init -threads $(TOP_CORES)
# The top's detailed route and ECO stage run after the partition's, alone on the machine
TOP_ROUTE_CORES ?= 12
export TOP_ROUTE_CORES
top_route_openroad = openroad -exit -no_init -threads $(TOP_ROUTE_CORES)
part_openroad = openroad -exit -no_init -threads $(NUM_CORES)
top_sources = $(shell flow/common/design_files.py design.json)
top_macro_libs := $(foreach macro,fakeregfile_64x64 fakeram7_64x256 fakeram_256x64 fakeram7_256x32,build/kit/$(macro).lib)

# The partition's views for the top. Up to placement the top needs only the partition's LEF,
# fixed at its floorplan, and a timing estimate: views of its clock-tree database
# (PART_ABSTRACT_DIR), so that the top can be placed while the partition routes. From the clock
# tree on, the top's tree, repair, ECO, hand-off and sign-off read the partition's hand-off views
# from its routed database (PART_VIEWS_DIR). CI, which stops at placement, uses views of the
# placed partition (abstract-part). Another folder with rdu_part.lef and
# rdu_part_{slow,typical,fast}.lib can stand in for either.
part_db := build/rdu_part/placed.odb
PART_ABSTRACT_DIR ?= $(top)/abstract_cts
PART_VIEWS_DIR ?= build/rdu_part/handoff
export PART_ABSTRACT_DIR PART_VIEWS_DIR
part_views := $(PART_ABSTRACT_DIR)/rdu_part.lef $(PART_ABSTRACT_DIR)/rdu_part_slow.lib \
  $(PART_ABSTRACT_DIR)/rdu_part_fast.lib
part_routed_views := $(PART_VIEWS_DIR)/rdu_part.lef $(PART_VIEWS_DIR)/rdu_part_slow.lib \
  $(PART_VIEWS_DIR)/rdu_part_typical.lib $(PART_VIEWS_DIR)/rdu_part_fast.lib
ifeq ($(PART_ABSTRACT_DIR),$(top)/abstract)
  part_views_target := abstract-part
endif
ifeq ($(PART_ABSTRACT_DIR),$(top)/abstract_cts)
  part_views_target := abstract-cts-part
endif
ifeq ($(PART_VIEWS_DIR),build/rdu_part/handoff)
  part_routed_views_target := views-part
endif
top_tcl = flow/iris_rdu/setup.tcl flow/common/flow.tcl constraints/iris_rdu.func.sdc $(part_views)

.PHONY: abstract-part synth-top floorplan-top scan-top pdn-top place-top power-sources-top cts-top grt-top \
  route-top eco-top outputs-top gds-top views-top handoff-top top

# One session per corner: with both loaded, the fast view would get the slow clock-to-output
abstract-part: place-part
	$(top_stage) $(top)/abstract/rdu_part_slow.lib $(part_db) flow/iris_rdu/abstract.tcl \
	  flow/common/flow.tcl flow/common/corners.tcl constraints/rdu_part.func.sdc $(top_macro_libs) -- \
	  env ABSTRACT_CORNER=slow PART_DB=$(part_db) PART_ABSTRACT_DIR=$(top)/abstract \
	  $(part_openroad) -log $(top)/abstract_slow.log flow/iris_rdu/abstract.tcl
	$(top_stage) $(top)/abstract/rdu_part_typical.lib $(part_db) flow/iris_rdu/abstract.tcl \
	  flow/common/flow.tcl flow/common/corners.tcl constraints/rdu_part.func.sdc $(top_macro_libs) -- \
	  env ABSTRACT_CORNER=typical PART_DB=$(part_db) PART_ABSTRACT_DIR=$(top)/abstract \
	  $(part_openroad) -log $(top)/abstract_typical.log flow/iris_rdu/abstract.tcl
	$(top_stage) $(top)/abstract/rdu_part_fast.lib $(part_db) flow/iris_rdu/abstract.tcl \
	  flow/common/flow.tcl flow/common/corners.tcl constraints/rdu_part.func.sdc $(top_macro_libs) -- \
	  env ABSTRACT_CORNER=fast PART_DB=$(part_db) PART_ABSTRACT_DIR=$(top)/abstract \
	  $(part_openroad) -log $(top)/abstract_fast.log flow/iris_rdu/abstract.tcl

# Views of the partition's clock-tree database, so that the top can start before the partition
# is routed (PART_ABSTRACT_DIR=build/iris_rdu/abstract_cts). Their insertion delay comes from
# wires estimated at placement.
.PHONY: abstract-cts-part
abstract-cts-part: cts-part
	@for corner in slow typical fast; do \
	  $(top_stage) $(top)/abstract_cts/rdu_part_$$corner.lib build/rdu_part/cts.odb flow/iris_rdu/abstract.tcl \
	    flow/common/flow.tcl flow/common/corners.tcl constraints/rdu_part.func.sdc $(top_macro_libs) -- \
	    env ABSTRACT_CORNER=$$corner PART_DB=build/rdu_part/cts.odb PART_TREE_BUILT=1 \
	    PART_ABSTRACT_DIR=$(top)/abstract_cts \
	    $(part_openroad) -log $(top)/abstract_cts_$$corner.log flow/iris_rdu/abstract.tcl || exit 1; \
	done

synth-top: kit-libs
	$(top_stage) $(top)/synth.v $(top_sources) flow/iris_rdu/config.mk \
	  flow/common/synth.sh flow/common/synth_cells.py constraints/iris_rdu.func.sdc $(top_macro_libs) -- \
	  flow/common/synth.sh iris_rdu

floorplan-top: synth-top $(part_views_target)
	$(top_stage) $(top)/floorplan.odb $(top)/synth.v flow/iris_rdu/floorplan.tcl $(top_tcl) -- \
	  $(top_openroad) -log $(top)/floorplan.log flow/iris_rdu/floorplan.tcl

scan-top: floorplan-top
	$(top_stage) $(top)/scan.odb $(top)/floorplan.odb flow/iris_rdu/scan.tcl flow/common/scan.tcl $(top_tcl) -- \
	  $(top_openroad) -log $(top)/scan.log flow/iris_rdu/scan.tcl

pdn-top: scan-top
	$(top_stage) $(top)/pdn.odb $(top)/scan.odb flow/iris_rdu/pdn.tcl $(top_tcl) -- \
	  $(top_openroad) -log $(top)/pdn.log flow/iris_rdu/pdn.tcl

place-top: pdn-top
	$(top_stage) $(top)/placed.odb $(top)/pdn.odb flow/iris_rdu/place.tcl $(top_tcl) -- \
	  $(top_openroad) -log $(top)/place.log flow/iris_rdu/place.tcl

# Feed points for signoff/iris_rdu.toml, from the bump map that the grid stage writes. The copy
# in signoff/ is committed, so that a clean checkout can run sign-off's early checks.
power-sources-top: pdn-top
	$(top_stage) $(top)/power_sources.toml $(top)/pdn.odb $(top)/bumps.csv flow/iris_rdu/power_sources.tcl $(top_tcl) -- \
	  $(top_openroad) -log $(top)/power_sources.log flow/iris_rdu/power_sources.tcl
	cp $(top)/power_sources.toml signoff/iris_rdu.power_sources.toml

top_late_tcl = $(top_tcl) flow/iris_rdu/post_place.tcl flow/common/corners.tcl $(part_routed_views)

cts-top: place-top $(part_routed_views_target)
	$(top_stage) $(top)/cts.odb $(top)/placed.odb flow/iris_rdu/cts.tcl flow/iris_rdu/clock_trunk.tcl \
	  flow/common/clock.tcl $(top_late_tcl) -- \
	  $(top_openroad) -log $(top)/cts.log flow/iris_rdu/cts.tcl

# Clock trim on the global routes, then repair
grt-top: cts-top
	$(top_stage) $(top)/grt.odb $(top)/cts.odb flow/iris_rdu/grt.tcl flow/iris_rdu/clock_trim.tcl \
	  flow/iris_rdu/clock_trunk.tcl flow/common/clock.tcl $(top_late_tcl) -- \
	  $(top_openroad) -log $(top)/grt.log flow/iris_rdu/grt.tcl

route-top: grt-top
	$(top_stage) $(top)/routed.odb $(top)/grt.odb flow/common/detail_route.tcl $(top_late_tcl) -- \
	  env LEVEL=iris_rdu $(top_route_openroad) -log $(top)/route.log flow/common/detail_route.tcl

# One ECO stage on the routed database: clock leaf drivers sized for their slew at the typical
# corner, repair, swaps and sizing, a route of the changed nets, and the flavour swaps chosen on
# its extraction put into the database saved before it
eco-top: route-top
	$(top_stage) $(top)/routed.spef $(top)/routed.odb flow/common/extract.tcl $(top_late_tcl) -- \
	  env LEVEL=iris_rdu $(top_openroad) -log $(top)/extract.log flow/common/extract.tcl
	$(top_stage) $(top)/final.odb $(top)/routed.odb $(top)/routed.spef flow/iris_rdu/clock_leaf_slew.tcl \
	  flow/iris_rdu/eco.tcl flow/iris_rdu/closure.tcl \
	  flow/iris_rdu/eco_swaps.tcl flow/common/eco_route.tcl flow/iris_rdu/clock_trim.tcl flow/iris_rdu/clock_trunk.tcl \
	  flow/common/clock.tcl $(top_late_tcl) -- \
	  env LEVEL=iris_rdu sh -c '$(top_openroad) -log $(top)/clock_leaf_slew.log flow/iris_rdu/clock_leaf_slew.tcl \
	    && $(top_route_openroad) -log $(top)/eco.log flow/iris_rdu/eco.tcl \
	    && $(top_openroad) -log $(top)/eco_swaps.log flow/iris_rdu/eco_swaps.tcl'

outputs-top: eco-top
	$(top_stage) $(top)/final.spef $(top)/final.odb flow/common/outputs.tcl constraints/iris_rdu.shift.sdc \
	  $(top_late_tcl) -- \
	  env LEVEL=iris_rdu $(top_openroad) -log $(top)/outputs.log flow/common/outputs.tcl

gds-top: outputs-top handoff-part
	$(top_stage) $(top)/final.gds $(top)/final.def build/rdu_part/handoff/rdu_part.gds flow/common/gds.sh flow/common/def_stub_ends.py -- \
	  flow/common/gds.sh iris_rdu "fakeregfile_64x64" build/rdu_part/handoff/rdu_part.gds

views-top: outputs-top
	@for corner in slow typical fast; do \
	  $(top_stage) $(top)/handoff/iris_rdu_$$corner.lib $(top)/final.odb $(top)/final.spef flow/common/views.tcl \
	    $(top_late_tcl) -- \
	    env LEVEL=iris_rdu VIEW_CORNER=$$corner $(top_openroad) -log $(top)/views_$$corner.log flow/common/views.tcl \
	    || exit 1; \
	done

handoff-top: gds-top views-top
	cp $(top)/final.gds $(top)/handoff/iris_rdu.gds
	cp $(top)/final.v $(top)/handoff/iris_rdu.v
	cp $(top)/final.spef $(top)/handoff/iris_rdu.spef
	for corner in slow typical fast; do cp $(top)/final.spef $(top)/handoff/iris_rdu_$$corner.spef; done
	cp $(top)/reports/final_timing.rpt $(top)/handoff/iris_rdu_timing.rpt
	PICTURE_DB=$(top)/final.odb PICTURE_PNG=$(top)/iris_rdu_final.png PICTURE_MACROS="fakeregfile_64x64" \
	  PICTURE_RESOLUTION=0.5 openroad -exit -no_init -threads 4 -log $(top)/picture.log flow/common/picture.tcl

top: handoff-top power-sources-top

# Clock reports of the top after the global-route trim (wires estimated on their global routes)
# and after the ECO stage (extracted), one corner a session, the six side by side. The global-route
# estimate uses one set of layer resistances and capacitances, so its slow file serves every
# corner.
.PHONY: clock-reports-top
clock-reports-top: outputs-top
	@pids=""; for corner in slow fast typical; do \
	  CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT_DB=$(top)/grt.odb CLOCK_REPORT_SPEF=$(top)/grt_slow.spef \
	    CLOCK_REPORT_OUT=$(top)/reports/clock_grt_$$corner.txt \
	    openroad -exit -no_init -threads 2 -log $(top)/clock_report_grt_$$corner.log flow/iris_rdu/clock_report.tcl \
	    >/dev/null & pids="$$pids $$!"; \
	  CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT_DB=$(top)/final.odb CLOCK_REPORT_SPEF=$(top)/final.spef \
	    CLOCK_REPORT_OUT=$(top)/reports/clock_final_$$corner.txt \
	    openroad -exit -no_init -threads 2 -log $(top)/clock_report_final_$$corner.log flow/iris_rdu/clock_report.tcl \
	    >/dev/null & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then echo "clock-reports-top: a report failed, see $(top)/clock_report_*.log"; fi; \
	exit $$status

top: clock-reports-top
