# Iris-RDU build
# A stage reruns when the content of one of its inputs changes (flow/common/stage.sh).

export FLOW_HOME ?= /opt/orfs/flow
export NUM_CORES ?= 8
PYTHON ?= python3

stage := flow/common/stage.sh
openroad := openroad -exit -no_init -threads $(NUM_CORES)
kit_lib_dir := $(FLOW_HOME)/platforms/asap7/lib/NLDM
common_tcl := flow/common/flow.tcl flow/common/scan.tcl

# Kit views: SRAM Liberty without internal and leakage power
kit_macros := fakeram7_64x256 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64
kit_libs := $(foreach macro,$(kit_macros),build/kit/$(macro).lib)

.PHONY: kit-libs
kit-libs:
	@for macro in $(kit_macros); do \
	  $(stage) build/kit/$$macro.lib $(kit_lib_dir)/$$macro.lib flow/common/macro_liberty.py -- \
	    $(PYTHON) flow/common/macro_liberty.py $(kit_lib_dir)/$$macro.lib build/kit/$$macro.lib || exit 1; \
	done

# Partition rdu_part
part := build/rdu_part
part_sources = $(shell flow/common/design_files.py designs/rdu_part.json)
part_inputs := flow/rdu_part/settings.tcl $(common_tcl) constraints/rdu_part.func.sdc $(kit_libs)
part_late_inputs := $(part_inputs) flow/rdu_part/post_place.tcl flow/common/corners.tcl
part_macros := fakeram7_64x256 fakeram_256x64 fakeram7_256x32

.PHONY: synth-part floorplan-part scan-part pdn-part place-part cts-part grt-part route-part eco-part \
  outputs-part gds-part views-part handoff-part check-floorplan-part

# Synthesis reads only the clock period from the constraints, so other edits leave it alone
synth-part: kit-libs
	@mkdir -p $(part)
	sed -nE 's/^create_clock .*-period ([0-9.]+).*/\1/p' constraints/rdu_part.func.sdc >$(part)/synth_period.txt
	$(stage) $(part)/synth.v $(part_sources) flow/rdu_part/config.mk \
	  flow/common/synth.sh flow/common/synth_cells.py $(part)/synth_period.txt $(kit_libs) -- \
	  flow/common/synth.sh rdu_part

floorplan-part: synth-part
	$(stage) $(part)/floorplan.odb $(part)/synth.v flow/rdu_part/floorplan.tcl $(part_inputs) -- \
	  $(openroad) -log $(part)/floorplan.log flow/rdu_part/floorplan.tcl

scan-part: floorplan-part
	$(stage) $(part)/scan.odb $(part)/floorplan.odb flow/rdu_part/scan.tcl $(part_inputs) -- \
	  $(openroad) -log $(part)/scan.log flow/rdu_part/scan.tcl

pdn-part: scan-part
	$(stage) $(part)/pdn.odb $(part)/scan.odb flow/rdu_part/pdn.tcl $(part_inputs) -- \
	  $(openroad) -log $(part)/pdn.log flow/rdu_part/pdn.tcl

place-part: pdn-part
	$(stage) $(part)/placed.odb $(part)/pdn.odb flow/rdu_part/place.tcl $(part_inputs) -- \
	  $(openroad) -log $(part)/place.log flow/rdu_part/place.tcl

cts-part: place-part
	$(stage) $(part)/cts.odb $(part)/placed.odb flow/common/cts.tcl flow/common/clock.tcl $(part_late_inputs) -- \
	  env LEVEL=rdu_part $(openroad) -log $(part)/cts.log flow/common/cts.tcl

grt-part: cts-part
	$(stage) $(part)/grt.odb $(part)/cts.odb flow/common/global_route.tcl $(part_late_inputs) -- \
	  env LEVEL=rdu_part $(openroad) -log $(part)/grt.log flow/common/global_route.tcl

route-part: grt-part
	$(stage) $(part)/routed.odb $(part)/grt.odb flow/common/detail_route.tcl $(part_late_inputs) -- \
	  env LEVEL=rdu_part $(openroad) -log $(part)/route.log flow/common/detail_route.tcl

# Last repairs on the routed database, with extracted parasitics
eco-part: route-part
	$(stage) $(part)/routed.spef $(part)/routed.odb flow/common/extract.tcl $(part_late_inputs) -- \
	  env LEVEL=rdu_part $(openroad) -log $(part)/extract.log flow/common/extract.tcl
	$(stage) $(part)/final.odb $(part)/routed.odb $(part)/routed.spef flow/common/eco.tcl flow/common/eco_route.tcl $(part_late_inputs) -- \
	  env LEVEL=rdu_part $(openroad) -log $(part)/eco.log flow/common/eco.tcl

outputs-part: eco-part
	$(stage) $(part)/final.spef $(part)/final.odb flow/common/outputs.tcl constraints/rdu_part.shift.sdc \
	  $(part_late_inputs) -- \
	  env LEVEL=rdu_part $(openroad) -log $(part)/outputs.log flow/common/outputs.tcl

gds-part: outputs-part
	$(stage) $(part)/final.gds $(part)/final.def flow/common/gds.sh flow/common/def_stub_ends.py -- \
	  flow/common/gds.sh rdu_part "$(part_macros)"

views-part: outputs-part
	@for corner in slow typical fast; do \
	  $(stage) $(part)/handoff/rdu_part_$$corner.lib $(part)/final.odb $(part)/final.spef flow/common/views.tcl \
	    $(part_late_inputs) -- \
	    env LEVEL=rdu_part VIEW_CORNER=$$corner $(openroad) -log $(part)/views_$$corner.log flow/common/views.tcl \
	    || exit 1; \
	done

# Hand-off views: GDS, LEF, Liberty of each corner, netlist, SPEF and SDC
# The kit's extraction rules have one corner, so each corner's SPEF is the same extraction.
handoff-part: gds-part views-part
	cp $(part)/final.gds $(part)/handoff/rdu_part.gds
	cp $(part)/final.v $(part)/handoff/rdu_part.v
	cp $(part)/final.spef $(part)/handoff/rdu_part.spef
	for corner in slow typical fast; do cp $(part)/final.spef $(part)/handoff/rdu_part_$$corner.spef; done
	cp $(part)/reports/final_timing.rpt $(part)/handoff/rdu_part_timing.rpt
	PICTURE_DB=$(part)/final.odb PICTURE_PNG=$(part)/rdu_part_final.png PICTURE_MACROS="$(part_macros)" \
	  PICTURE_RESOLUTION=0.25 openroad -exit -no_init -threads 4 -log $(part)/picture.log flow/common/picture.tcl

# Floorplan and scan targets of the placed partition
check-floorplan-part: place-part
	FLOORPLAN_DB=$(part)/placed.odb FLOORPLAN_SETTINGS=flow/rdu_part/settings.tcl \
	  $(openroad) -log $(part)/check_floorplan.log scripts/check_floorplan.tcl

# The check must fail on a pin placed on the wrong edge
.PHONY: check-floorplan-bad
check-floorplan-bad:
	@mkdir -p $(part)
	@if FLOORPLAN_DB=tests/cases/pin_wrong_side.def FLOORPLAN_SETTINGS=flow/rdu_part/settings.tcl \
	    $(openroad) -log $(part)/check_floorplan_bad.log scripts/check_floorplan.tcl >/dev/null 2>&1; then \
	  echo "check_floorplan passed a pin on the wrong edge"; exit 1; fi
	@grep -q "req_valid.*south" $(part)/check_floorplan_bad.log || \
	  { echo "check_floorplan failed without naming req_valid on the south edge"; exit 1; }
	@echo "check_floorplan failed on tests/cases/pin_wrong_side.def, as it must"

# Continuous integration: partition through global placement, with its floorplan check
.PHONY: ci-flow
ci-flow: check-floorplan-bad check-floorplan-part

# Project checks
# Four-state simulation: no control output unknown after reset
.PHONY: four-state four-state-bad
four-state:
	scripts/four_state.py --level rdu_part
	scripts/four_state.py --level iris_rdu

# The check must fail when rst_n is never asserted
four-state-bad:
	scripts/four_state.py --level iris_rdu --unreset rst_n --expect-x axi0_arready
	scripts/four_state.py --level rdu_part --unreset rst_n --expect-x mc_cmd_valid

# Scan shift through every chain of the routed netlists, and its failing case
.PHONY: scan-shift scan-shift-part scan-shift-top scan-shift-bad
scan-shift: scan-shift-part scan-shift-top

scan-shift-part:
	$(PYTHON) scripts/scan_shift.py --top rdu_part --out build/scan_shift/rdu_part build/rdu_part/final.v

scan-shift-top:
	$(PYTHON) scripts/scan_shift.py --top iris_rdu --out build/scan_shift/iris_rdu build/iris_rdu/final.v \
	  build/rdu_part/final.v

scan-shift-bad:
	scripts/scan_shift_bad.sh

# Scan chain description for the hand-off, from the scan shift run on each level's final netlist
.PHONY: scan-chains-part scan-chains-top
scan-chains-part: outputs-part
	$(MAKE) scan-shift-part
	@mkdir -p build/rdu_part/handoff
	cp build/scan_shift/rdu_part/scan_chains.csv build/scan_shift/rdu_part/scan_chains_order.txt \
	  build/rdu_part/handoff/

scan-chains-top: outputs-top outputs-part
	$(MAKE) scan-shift-top
	@mkdir -p build/iris_rdu/handoff
	cp build/scan_shift/iris_rdu/scan_chains.csv build/scan_shift/iris_rdu/scan_chains_order.txt \
	  build/iris_rdu/handoff/

handoff-part: scan-chains-part
handoff-top: scan-chains-top

# Manifest of each hand-off folder, once everything in it is written
.PHONY: handoff-manifests handoff-ir
handoff-manifests: handoff-part handoff-top
	scripts/handoff_manifest.py build/rdu_part/handoff
	scripts/handoff_manifest.py build/iris_rdu/handoff

# The assembled IR map goes with the top's hand-off once sign-off and the map have run
handoff-ir: ir-map
	cp build/checks/ir_map/VDD.csv build/iris_rdu/handoff/ir_map_VDD.csv
	cp build/checks/ir_map/VSS.csv build/iris_rdu/handoff/ir_map_VSS.csv
	cp build/checks/ir_map/summary.txt build/iris_rdu/handoff/ir_map_summary.txt
	scripts/handoff_manifest.py build/iris_rdu/handoff

# SLVT share, channel width, SRAM power and the assembled IR map, each with its failing case
openroad_one := openroad -exit -no_init -threads 1
.PHONY: check-slvt check-slvt-bad check-channels check-channels-bad check-macro-power \
  check-macro-power-bad ir-map ir-map-bad

check-slvt:
	@mkdir -p build/checks
	SLVT_DB=build/rdu_part/final.odb $(openroad_one) -log build/checks/slvt_rdu_part.log scripts/check_slvt.tcl
	SLVT_DB=build/iris_rdu/final.odb SLVT_PART_DB=build/rdu_part/final.odb \
	  $(openroad_one) -log build/checks/slvt_iris_rdu.log scripts/check_slvt.tcl

check-slvt-bad:
	@mkdir -p build/checks
	@if SLVT_DB=tests/cases/check_slvt_over.def $(openroad_one) -log build/checks/slvt_bad.log \
	    scripts/check_slvt.tcl >/dev/null 2>&1; then echo "check_slvt passed 40% SLVT"; exit 1; fi
	@grep -q "MISS: slvt_over: 2 SLVT of 5" build/checks/slvt_bad.log

check-channels:
	@mkdir -p build/checks
	CHANNELS_DB=build/iris_rdu/final.odb $(openroad_one) -log build/checks/channels.log scripts/check_channels.tcl

check-channels-bad:
	@mkdir -p build/checks
	@if CHANNELS_DB=tests/cases/check_channels_wide.def CHANNELS_LEF=tests/cases/check_channels_wide.lef \
	    $(openroad_one) -log build/checks/channels_bad.log scripts/check_channels.tcl >/dev/null 2>&1; then \
	  echo "check_channels passed a 12 um channel"; exit 1; fi
	@grep -q "MISS: channel u_part1 | u_part2: 12.096 um" build/checks/channels_bad.log

check-macro-power:
	$(PYTHON) scripts/check_macro_power.py build/signoff/rdu_part build/signoff/iris_rdu

check-macro-power-bad:
	@mkdir -p build/checks
	@if $(PYTHON) scripts/check_macro_power.py tests/cases/check_macro_power_kit_liberty \
	    >build/checks/macro_power_bad.log; then echo "check_macro_power passed Liberty internal power"; exit 1; fi
	@grep -q "Liberty adds 2.5002 mW" build/checks/macro_power_bad.log

ir-map:
	$(PYTHON) scripts/ir_map.py --top build/signoff/iris_rdu --part build/signoff/rdu_part --out build/checks/ir_map

ir-map-bad:
	@mkdir -p build/checks
	@if $(PYTHON) scripts/ir_map.py --top tests/cases/ir_map_over/top --part tests/cases/ir_map_over/part \
	    --out build/checks/ir_map_over >build/checks/ir_map_bad.log; then echo "ir_map passed 3.2%"; exit 1; fi
	@grep -q "MISS: VDD worst 22.500 mV" build/checks/ir_map_bad.log

# Grid plan of each level from its sign-off power table and final placement (specification,
# section Power and IR drop), written to build/grid
kit_lef := $(FLOW_HOME)/platforms/asap7/lef
cell_lefs := $(foreach vt,R L SL,--lef $(kit_lef)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
.PHONY: grid-plan
grid-plan:
	@mkdir -p build/grid
	$(PYTHON) scripts/grid_plan.py build/signoff/rdu_part/power/instances.tsv build/rdu_part/final.def \
	  --level partition --budget 0.6 --run "$(GRID_PART_RUN)" $(cell_lefs) \
	  $(foreach macro,fakeram7_64x256 fakeram_256x64 fakeram7_256x32,--lef $(kit_lef)/$(macro).lef) \
	  --macro-mw fakeram7_64x256=3 --macro-mw fakeram_256x64=2 --macro-mw fakeram7_256x32=2 \
	  --region 'srams=cell:fakeram' --region 'fanout=u_fanout\.' \
	  --voltage build/signoff/rdu_part/ir/VDD.voltage.csv --voltage build/signoff/rdu_part/ir/VSS.voltage.csv \
	  --csv build/grid/rdu_part_plan.csv --tiles-csv build/grid/rdu_part_tiles.csv
	$(PYTHON) scripts/grid_plan.py build/signoff/iris_rdu/power/instances.tsv build/iris_rdu/final.def \
	  --level top --budget 1.8 --run "$(GRID_TOP_RUN)" $(cell_lefs) \
	  --lef $(kit_lef)/fakeregfile_64x64.lef --lef build/rdu_part/handoff/rdu_part.lef \
	  --macro-mw fakeregfile_64x64=1 --macro-mw rdu_part=$(GRID_PART_MW) \
	  --region 'srams=cell:fakeregfile_64x64' \
	  --region 'trunk=clock_trunk_\d|clock_tap_|clock_trim_repeater|u_part\d_clock_feed' \
	  --region 'crossbar=u_return_crossbar\.' --region 'clients=gen_client\[' \
	  $(foreach part,0 1 2 3,--region 'u_part$(part)=u_part$(part)$$') \
	  --voltage build/signoff/iris_rdu/ir/VDD.voltage.csv --voltage build/signoff/iris_rdu/ir/VSS.voltage.csv \
	  --csv build/grid/iris_rdu_plan.csv --tiles-csv build/grid/iris_rdu_tiles.csv
# Runs named in the plan's output, and the partition's power as the top's sign-off counts it
GRID_PART_RUN ?= P10
GRID_TOP_RUN ?= T11
GRID_PART_MW ?= 21.927

# Flat timing of the assembled block at both corners, from each level's sign-off extraction and
# netlist, and its failing cases
.PHONY: flat-timing flat-timing-bad
flat-timing: kit-libs
	scripts/flat_timing.sh --out build/flat/signoff

flat-timing-bad: kit-libs
	scripts/flat_timing_test.sh

# Protocol models, run outside CI
.PHONY: model
model:
	$(MAKE) -C model

# Top level
include flow/iris_rdu/iris_rdu.mk

# Both levels from a clean checkout to GDS and hand-off views, then the signoff command on each
# and the project's checks. It takes hours, so it runs outside CI; its failures are the next work.
# With make -j2 the partition's sign-off runs as soon as its hand-off is written, beside the
# top's stages.
.PHONY: signoff signoff-part
signoff-part: handoff-part
	scripts/signoff.sh part

signoff: signoff-part handoff-top handoff-manifests power-sources-top clock-reports-top
	scripts/signoff.sh top

# Continuous integration, as .ci/run calls it
.PHONY: ci
ci:
	scripts/ci.sh
