# ------------------------------------------------------------------------------
# flow.mk : synthesis to placement targets for mullion_fde
# ------------------------------------------------------------------------------

THREADS ?= 4
FLOW_HOME    ?= /opt/orfs/flow
FLOW_BUILD     ?= build/flow
ORFS_WORK     = $(abspath $(FLOW_BUILD)/orfs)
ORFS_NETLIST  = $(ORFS_WORK)/results/asap7/mullion_fde/base/1_2_yosys.v
ORFS_STAT     = $(ORFS_WORK)/reports/asap7/mullion_fde/base/synth_stat.txt
RUN_STAGE     = python3 flow/run_stage.py $(FLOW_BUILD)
OPENROAD      = env FLOW_THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(FLOW_BUILD) \
                openroad -no_init -no_splash -exit
# The detailed route and the ECO after it may take their own thread count.
# A stage's result repeats only at the count that made it, which is part of
# its stamp.
ROUTE_THREADS ?= $(THREADS)
ROUTE_OPENROAD = env FLOW_THREADS=$(ROUTE_THREADS) FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(FLOW_BUILD) \
                openroad -no_init -no_splash -exit

ifeq ($(origin RTL_FILES),undefined)
  RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
ifeq ($(origin RTL_INCLUDE),undefined)
  RTL_INCLUDE := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))')
endif

# The platform overwrites DONT_USE_CELLS, so it goes on the ORFS command line.
# DFFHQx4 and DFFLQx4 are barred because they have no scan twin.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

FLOW_SDC    = constraints/mullion_fde.sdc
FLOW_COMMON = flow/common.tcl $(FLOW_SDC)

.PHONY: synth floorplan place_global placement_checks_bad place timing image unit_map probe_route path_split path_split_bad check_floorplan bad_floorplan trial_route route_part \
        scan_stitch cts route gds final_timing views clock_probe sram_gate_trial

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth:
	@$(RUN_STAGE) synth --in $(RTL_FILES) flow/config.mk flow/synth_canonicalize.tcl \
	  --out $(FLOW_BUILD)/synth.v $(FLOW_BUILD)/synth_stat.txt --key "$(SYNTH_DONT_USE)" -- \
	  sh -c 'rm -rf $(ORFS_WORK) && TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	    DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) \
	    "RTL_FILES=$(RTL_FILES)" "RTL_INCLUDE=$(RTL_INCLUDE)" "DONT_USE_CELLS=$(SYNTH_DONT_USE)" \
	    $(ORFS_NETLIST) && cp $(ORFS_NETLIST) $(FLOW_BUILD)/synth.v && cp $(ORFS_STAT) $(FLOW_BUILD)/synth_stat.txt'

# ------------------------------------------------------------------------------
# Floorplan and scan swap
# ------------------------------------------------------------------------------

floorplan: synth
	@$(RUN_STAGE) floorplan --in $(FLOW_BUILD)/synth.v flow/floorplan.tcl $(FLOW_COMMON) \
	  --out $(FLOW_BUILD)/floorplan.odb -- $(OPENROAD) flow/floorplan.tcl
	@$(RUN_STAGE) scan_swap --in $(FLOW_BUILD)/floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON) \
	  --out $(FLOW_BUILD)/scan.odb -- $(OPENROAD) flow/scan_swap.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

place_global: floorplan
	@$(RUN_STAGE) place_global --in $(FLOW_BUILD)/scan.odb flow/place_global.tcl flow/placement_checks.tcl $(FLOW_COMMON) \
	  --out $(FLOW_BUILD)/place_global.odb -- $(OPENROAD) flow/place_global.tcl

place: place_global
	@$(RUN_STAGE) place_detail --in $(FLOW_BUILD)/place_global.odb flow/place_detail.tcl flow/placement_checks.tcl flow/bank_wrappers.tcl flow/scan_enable_tree.tcl $(FLOW_COMMON) \
	  --out $(FLOW_BUILD)/placed.odb $(FLOW_BUILD)/placed.def -- $(OPENROAD) flow/place_detail.tcl
	@$(RUN_STAGE) check_floorplan --in $(FLOW_BUILD)/placed.odb scripts/check_floorplan.py \
	  scripts/floorplan_facts.tcl flow/config.mk flow/flow.mk -- \
	  python3 scripts/check_floorplan.py $(FLOW_BUILD)/placed.odb

CHECK_DB ?= $(FLOW_BUILD)/placed.odb

check_floorplan:
	python3 scripts/check_floorplan.py $(CHECK_DB)

# The check must fail on a placed database with one macro moved
bad_floorplan:
	$(OPENROAD) flow/bad_floorplan.tcl
	@if python3 scripts/check_floorplan.py $(FLOW_BUILD)/bad_macro.odb; then \
	  echo "check_floorplan passed a moved macro"; exit 1; \
	else echo "check_floorplan failed on the moved macro, as it must"; fi

# The macro and supply checks of the placement stages must fail on a globally
# placed database with a macro off the site grid, two macros overlapping, or a
# supply pin left open
BAD_PLACEMENT_CASES = macro_off_grid macro_overlap supply_open

placement_checks_bad:
	@for bad in $(BAD_PLACEMENT_CASES); do \
	  if env BAD_CASE=$$bad BAD_INPUT_ODB=$(FLOW_BUILD)/place_global.odb $(OPENROAD) tests/cases/placement/bad_placement.tcl \
	      > $(FLOW_BUILD)/placement_bad_$$bad.log 2>&1; then \
	    echo "FAIL  placement_checks_bad: the checks passed $$bad ($(FLOW_BUILD)/placement_bad_$$bad.log)"; exit 1; \
	  elif grep -q "FLOW ERROR" $(FLOW_BUILD)/placement_bad_$$bad.log; then \
	    echo "PASS  placement_checks_bad: $$(grep -m1 'FLOW ERROR' $(FLOW_BUILD)/placement_bad_$$bad.log)"; \
	  else echo "FAIL  placement_checks_bad: $$bad stopped without a check's error ($(FLOW_BUILD)/placement_bad_$$bad.log)"; exit 1; fi; \
	done

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

timing: place
	@$(RUN_STAGE) timing --in $(FLOW_BUILD)/placed.odb flow/report_timing.tcl $(FLOW_COMMON) \
	  --out $(FLOW_BUILD)/timing.rpt -- $(OPENROAD) flow/report_timing.tcl

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

IMAGE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
             asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
             asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x256.lef)

image: place
	@$(RUN_STAGE) image --in $(FLOW_BUILD)/placed.def flow/layout_image.py --out $(FLOW_BUILD)/placed.png -- \
	  env QT_QPA_PLATFORM=offscreen klayout -z -rd def_file=$(FLOW_BUILD)/placed.def \
	  -rd png=$(abspath $(FLOW_BUILD))/placed.png -rd lefs="$(IMAGE_LEFS)" -r flow/layout_image.py

# Cells coloured by unit, from any saved database (MAP_DB)
MAP_DB ?= $(FLOW_BUILD)/placed.odb

unit_map:
	env MAP_DB=$(MAP_DB) MAP_OUT=$(FLOW_BUILD)/unit_map.txt $(OPENROAD) flow/unit_map.tcl
	python3 flow/unit_map.py $(FLOW_BUILD)/unit_map.txt $(FLOW_BUILD)/unit_map.png 1200

# Congestion of a saved database (PROBE_ROUTE_ODB): a global route with
# three congestion iterations and overflow allowed, its per-layer table in
# the log and its congested gcells over the unit picture
PROBE_ROUTE_ODB ?= $(FLOW_BUILD)/placed.odb

probe_route:
	env PROBE_ODB=$(PROBE_ROUTE_ODB) PROBE_ITERATIONS=3 PROBE_REPORT=$(FLOW_BUILD)/probe_congestion.rpt \
	  $(OPENROAD) flow/probe_route.tcl > $(FLOW_BUILD)/probe_route.log 2>&1 || { tail -20 $(FLOW_BUILD)/probe_route.log; exit 1; }
	@grep -A12 'Final congestion report' $(FLOW_BUILD)/probe_route.log
	env MAP_DB=$(PROBE_ROUTE_ODB) MAP_OUT=$(FLOW_BUILD)/probe_units.txt $(OPENROAD) flow/unit_map.tcl > /dev/null
	python3 flow/congestion_map.py $(FLOW_BUILD)/probe_units.txt $(FLOW_BUILD)/probe_congestion.rpt \
	  $(FLOW_BUILD)/probe_congestion.png 1400

# Failing setup paths of a saved database at SS, each slack split into the
# data path and the clock skew (flow/path_split.py). SPLIT_SPEF gives the
# SS parasitics of the database's wires; empty, the placement estimate.
SPLIT_DB   ?= $(FLOW_BUILD)/global_routed.odb
SPLIT_SPEF ?= $(FLOW_BUILD)/global_route_ss.spef

path_split:
	env SPLIT_DB=$(SPLIT_DB) SPLIT_SPEF=$(SPLIT_SPEF) SPLIT_REPORT=$(FLOW_BUILD)/path_split.rpt \
	  $(OPENROAD) flow/path_split.tcl > $(FLOW_BUILD)/path_split.log 2>&1 || { tail -20 $(FLOW_BUILD)/path_split.log; exit 1; }
	python3 flow/path_split.py $(FLOW_BUILD)/path_split.rpt | tee $(FLOW_BUILD)/path_split.txt

# A report whose path has no data arrival must stop the split, and a path
# from an input port must be split
path_split_bad:
	@mkdir -p $(FLOW_BUILD)
	@if python3 flow/path_split.py tests/cases/path_split_bad.rpt > $(FLOW_BUILD)/path_split_bad.log 2>&1; then \
	  echo "FAIL  path_split: a path without its arrival was read"; exit 1; fi
	@grep -q 'no data arrival time in the path to u_b/d_reg' $(FLOW_BUILD)/path_split_bad.log || \
	  { cat $(FLOW_BUILD)/path_split_bad.log; echo "FAIL  path_split: stopped, but not on the missing arrival"; exit 1; }
	@echo "PASS  path_split: a path without its arrival stops the split"
	@python3 flow/path_split.py tests/cases/path_split_port.rpt > $(FLOW_BUILD)/path_split_port.log 2>&1 || \
	  { cat $(FLOW_BUILD)/path_split_port.log; echo "FAIL  path_split: a path from an input port was not split"; exit 1; }
	@grep -q '^ -900.0  -120.0  1840   780 m_axis_tready -> u_b/d_reg' $(FLOW_BUILD)/path_split_port.log || \
	  { cat $(FLOW_BUILD)/path_split_port.log; echo "FAIL  path_split: the input port path was split wrongly"; exit 1; }
	@echo "PASS  path_split: a path from an input port is split from a launch at 0"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# A build folder that starts from a copied placed.odb sets PLACE_TARGET empty
PLACE_TARGET ?= place

scan_stitch: $(PLACE_TARGET)
	@$(RUN_STAGE) scan_stitch --in $(FLOW_BUILD)/placed.odb flow/scan_stitch.tcl $(FLOW_COMMON) \
	  --out $(FLOW_BUILD)/scan_stitched.odb $(FLOW_BUILD)/scan_stitched.v $(FLOW_BUILD)/scan_chains.txt \
	  -- $(OPENROAD) flow/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------

BACKEND_COMMON = $(FLOW_COMMON) flow/clock_report.tcl

cts: scan_stitch
	@$(RUN_STAGE) cts --in $(FLOW_BUILD)/scan_stitched.odb flow/cts.tcl $(BACKEND_COMMON) \
	  --out $(FLOW_BUILD)/cts.odb -- $(OPENROAD) flow/cts.tcl
	@$(RUN_STAGE) cts_split --in $(FLOW_BUILD)/cts.odb flow/cts_split.tcl flow/clock_split.tcl $(BACKEND_COMMON) \
	  --out $(FLOW_BUILD)/cts_split.odb -- $(OPENROAD) flow/cts_split.tcl
	@$(RUN_STAGE) cts_repair --in $(FLOW_BUILD)/cts_split.odb $(FLOW_BUILD)/scan_chains.txt flow/cts_repair.tcl flow/scan_hops.tcl $(BACKEND_COMMON) \
	  --out $(FLOW_BUILD)/cts_repaired.odb -- $(OPENROAD) flow/cts_repair.tcl

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# The release design: repair on the extracted wires of the routed database,
# and the detailed router's own limit of iterations (counted from 0).
# ECO_REPAIR=0 or fewer iterations serve for measurements only.
ECO_REPAIR ?= 1
ROUTE_OVERFLOW ?= 0
DROUTE_END_ITER ?= 63

# A detailed route takes longer than a working session at this size, so it
# may run in parts: each part routes from DROUTE_FROM to iteration
# DROUTE_PART_ITER and writes routed_partN.odb, and the route stage then
# starts from the last part. For example:
#   make route_part DROUTE_PART=1 ROUTE_THREADS=14
#   make route_part DROUTE_PART=2 DROUTE_FROM=build/flow/routed_part1.odb ROUTE_THREADS=14
#   make route DROUTE_FROM=build/flow/routed_part2.odb ROUTE_THREADS=14
#
# Each route also keeps its database after every iteration in
# $(FLOW_BUILD)/droute_iter/<stage>/drt_iterN.odb, so that a route cut off
# by the end of a session goes on from the last iteration it finished:
#   make route DROUTE_FROM=build/flow/droute_iter/detail_route/drt_iter5.odb ROUTE_THREADS=14
DROUTE_FROM ?= $(FLOW_BUILD)/global_routed.odb
DROUTE_PART ?= 1
DROUTE_PART_ITER ?= 2

route_part:
	@$(RUN_STAGE) detail_route_part$(DROUTE_PART) --in $(DROUTE_FROM) flow/detail_route.tcl flow/drc_markers.tcl flow/fill.tcl $(FLOW_COMMON) \
	  --out $(FLOW_BUILD)/routed_part$(DROUTE_PART).odb -- env DROUTE_END_ITER=$(DROUTE_PART_ITER) DROUTE_INPUT=$(DROUTE_FROM) \
	  DROUTE_PART_OUT=$(FLOW_BUILD)/routed_part$(DROUTE_PART).odb \
	  DROUTE_SNAPSHOTS=$(abspath $(FLOW_BUILD))/droute_iter/detail_route_part$(DROUTE_PART) $(ROUTE_OPENROAD) flow/detail_route.tcl

route: cts
	@$(RUN_STAGE) clock_route --in $(FLOW_BUILD)/cts_repaired.odb flow/route_clocks.tcl flow/clock_nets.tcl flow/drc_markers.tcl \
	  $(BACKEND_COMMON) --out $(FLOW_BUILD)/clock_routed.odb $(FLOW_BUILD)/clock_routed.spef -- $(OPENROAD) flow/route_clocks.tcl
	@$(RUN_STAGE) global_route --in $(FLOW_BUILD)/clock_routed.odb $(FLOW_BUILD)/clock_routed.spef flow/global_route.tcl \
	  flow/repair_nets.tcl flow/clock_nets.tcl flow/merge_spef.py $(BACKEND_COMMON) \
	  --out $(FLOW_BUILD)/global_routed.odb -- env ROUTE_OVERFLOW=$(ROUTE_OVERFLOW) $(OPENROAD) flow/global_route.tcl
	@$(RUN_STAGE) detail_route --in $(DROUTE_FROM) flow/detail_route.tcl flow/drc_markers.tcl flow/fill.tcl $(FLOW_COMMON) \
	  --out $(FLOW_BUILD)/routed.odb -- env DROUTE_END_ITER=$(DROUTE_END_ITER) DROUTE_INPUT=$(DROUTE_FROM) \
	  DROUTE_SNAPSHOTS=$(abspath $(FLOW_BUILD))/droute_iter/detail_route $(ROUTE_OPENROAD) flow/detail_route.tcl
	@$(RUN_STAGE) eco --in $(FLOW_BUILD)/routed.odb flow/eco.tcl flow/clock_eco.tcl flow/repair_nets.tcl flow/drc_markers.tcl flow/fill.tcl $(BACKEND_COMMON) \
	  --out $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def -- env ECO_REPAIR=$(ECO_REPAIR) $(ROUTE_OPENROAD) flow/eco.tcl

# ------------------------------------------------------------------------------
# GDS and final timing
# ------------------------------------------------------------------------------

gds: route
	@$(RUN_STAGE) gds --in $(FLOW_BUILD)/final.def flow/stream_gds.py --out $(FLOW_BUILD)/final.gds -- \
	  env QT_QPA_PLATFORM=offscreen klayout -z -rd def_file=$(FLOW_BUILD)/final.def \
	  -rd gds_file=$(FLOW_BUILD)/final.gds -rd platform=$(FLOW_HOME)/platforms/asap7 -r flow/stream_gds.py

final_timing: route
	@$(RUN_STAGE) final_timing --in $(FLOW_BUILD)/final.odb flow/final_timing.tcl $(BACKEND_COMMON) \
	  --out $(FLOW_BUILD)/final_timing.rpt -- $(OPENROAD) flow/final_timing.tcl

# ------------------------------------------------------------------------------
# Trial route
# ------------------------------------------------------------------------------

# A bounded route with overflow allowed, then the GDS, from a repaired tree in
# FLOW_BUILD (for example a copy of an earlier run's cts_repaired.odb)
trial_route:
	@$(RUN_STAGE) trial_route --in $(FLOW_BUILD)/cts_repaired.odb flow/trial_route.tcl flow/drc_markers.tcl flow/fill.tcl $(FLOW_COMMON) \
	  --out $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def -- $(OPENROAD) flow/trial_route.tcl
	@$(RUN_STAGE) gds --in $(FLOW_BUILD)/final.def flow/stream_gds.py --out $(FLOW_BUILD)/final.gds -- \
	  env QT_QPA_PLATFORM=offscreen klayout -z -rd def_file=$(FLOW_BUILD)/final.def \
	  -rd gds_file=$(FLOW_BUILD)/final.gds -rd platform=$(FLOW_HOME)/platforms/asap7 -r flow/stream_gds.py

# ------------------------------------------------------------------------------
# Views for the top
# ------------------------------------------------------------------------------

# Read from the final database in FLOW_BUILD as it stands: run make route
# first. The Liberty models take one corner a session, each from the func
# constraints without a driving cell on the clock ports.
VIEWS       = $(FLOW_BUILD)/views
VIEWS_SPEF  = $(foreach corner,SS TT FF,$(VIEWS)/mullion_fde_$(corner).spef)

views:
	@$(RUN_STAGE) views --in $(FLOW_BUILD)/final.odb flow/views.tcl flow/common.tcl \
	  --out $(VIEWS)/mullion_fde.lef $(VIEWS)/mullion_fde.v $(VIEWS)/mullion_fde.pg.v $(VIEWS_SPEF) \
	  -- $(OPENROAD) flow/views.tcl
	@for mode in func shift; do \
	  $(RUN_STAGE) views_sdc_$$mode --in $(FLOW_BUILD)/final.odb $(VIEWS)/mullion_fde_SS.spef flow/views_sdc.tcl $(FLOW_COMMON) \
	    --out $(VIEWS)/mullion_fde_$$mode.sdc -- env VIEWS_MODE=$$mode $(OPENROAD) flow/views_sdc.tcl || exit 1; done
	@for corner in SS FF; do \
	  $(RUN_STAGE) views_lib_$$corner --in $(FLOW_BUILD)/final.odb $(VIEWS)/mullion_fde_$$corner.spef \
	    $(VIEWS)/mullion_fde_model.sdc flow/timing_model.tcl flow/common.tcl \
	    --out $(VIEWS)/mullion_fde_$$corner.lib -- env VIEWS_CORNER=$$corner $(OPENROAD) flow/timing_model.tcl || exit 1; done
	@$(RUN_STAGE) views_gds --in $(FLOW_BUILD)/final.def flow/stream_gds.py --out $(VIEWS)/mullion_fde.gds -- \
	  env QT_QPA_PLATFORM=offscreen klayout -z -rd def_file=$(FLOW_BUILD)/final.def \
	  -rd gds_file=$(VIEWS)/mullion_fde.gds -rd platform=$(FLOW_HOME)/platforms/asap7 -r flow/stream_gds.py
# Clock route probe
# ------------------------------------------------------------------------------

# The clock figures of PROBE_ODB on placement estimates at SS and FF, then on
# a global route of its clock nets alone; and on estimates at TT, the corner
# of sign-off's clock slew limit
PROBE_ODB ?= $(FLOW_BUILD)/cts_repaired.odb

clock_probe:
	@$(RUN_STAGE) clock_probe --in $(PROBE_ODB) flow/clock_probe.tcl flow/clock_route.tcl flow/clock_nets.tcl $(BACKEND_COMMON) \
	  --out $(FLOW_BUILD)/clock.guide -- env PROBE_ODB=$(PROBE_ODB) PROBE_CORNERS="ss SS ff FF" PROBE_ROUTE=1 \
	  $(OPENROAD) flow/clock_probe.tcl
	@$(RUN_STAGE) clock_probe_tt --in $(PROBE_ODB) flow/clock_probe.tcl $(BACKEND_COMMON) -- \
	  env PROBE_ODB=$(PROBE_ODB) PROBE_CORNERS="tt TT" PROBE_ROUTE=0 $(OPENROAD) flow/clock_probe.tcl

# ------------------------------------------------------------------------------
# Gated SRAM clock trial
# ------------------------------------------------------------------------------

# The tree stage on a copy of the stitched database in which every macro
# clock pin sits behind a clock gate of its own (u_cg_macro), as in the gated
# banks. The stage must hang the ten gates, not the pins, on the early branch.
GATE_BUILD = build/gate_trial/flow

sram_gate_trial:
	@mkdir -p $(GATE_BUILD)
	env GATE_INPUT_ODB=$(FLOW_BUILD)/scan_stitched.odb GATE_OUTPUT_ODB=$(GATE_BUILD)/scan_stitched.odb \
	  openroad -no_init -no_splash -exit tests/cases/clock/sram_gates.tcl
	env FLOW_THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(GATE_BUILD) \
	  openroad -no_init -no_splash -exit flow/cts.tcl > $(GATE_BUILD)/cts.log 2>&1 || { tail -20 $(GATE_BUILD)/cts.log; exit 1; }
	@grep -E '^\[flow\] [0-9]+ SRAM clock sinks' $(GATE_BUILD)/cts.log
	@grep -qE '^\[flow\] ([0-9]+) SRAM clock sinks taken off the tree, \1 behind a clock gate' $(GATE_BUILD)/cts.log || \
	  { echo "FAIL  sram_gate_trial: not every SRAM was hung by its clock gate"; exit 1; }
	@echo "PASS  sram_gate_trial"
