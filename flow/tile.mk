TILE ?= build/xpc_tile
TILE_STAMPS := $(TILE)/stamps

# SOURCES
TILE_RTL := rtl/xpc_pkg.sv rtl/xpc_clock_gate.sv \
  $(filter-out rtl/xpc_tile.sv,$(sort $(wildcard rtl/xpc_tile_*.sv))) rtl/xpc_tile.sv
TILE_SDC_DRIVERS := constraints/xpc_tile.drivers.sdc
TILE_SDC_FUNC := constraints/xpc_tile.func.sdc
TILE_SDC_SHIFT := constraints/xpc_tile.shift.sdc
TILE_SDC := $(TILE_SDC_DRIVERS) $(TILE_SDC_FUNC) $(TILE_SDC_SHIFT)
FLOW_COMMON := flow/common.tcl flow/stage.sh

# SETTINGS
# Synthesis maps LVT first, with RVT and SLVT free, against Yosys's own
# delay-driven ABC script at the clock period, and without the kit's adder
# map. Placed at SS, this met 904 ps at 28,300 cells. The ORFS speed script
# met it with 32,900 cells, and the adder map gave 26,500 cells but missed by
# 172 ps in the accumulator and multiplier stages.
TILE_VT ?= LVT RVT SLVT
TILE_ABC ?=
TILE_ADDER_MAP ?=
TILE_PERIOD ?= 904

# The outline is set by the first synthesis: 4,052 um2 of scan netlist at 58%
# gives a core of 60.48 x 115.56 um at the plan's aspect of 108 to 56, and
# the die adds 0.432 um at the sides and 1.08 um at the top and bottom. An
# empty TILE_OUTLINE derives it again from the netlist.
TILE_UTIL ?= 0.58
TILE_ASPECT ?= 1.93
TILE_OUTLINE ?= 61.344 117.72
TILE_DENSITY ?= 0.70

TILE_ENV := DESIGN=xpc_tile VT_LIST="$(TILE_VT)" REPORT_DIR=$(TILE)/reports
TILE_STA := $(TILE_ENV) CORNERS=SS MAX_LAYER=M6 \
  SDC_FILES="$(TILE_SDC_DRIVERS) $(TILE_SDC_FUNC)" FREE_PORTS=scan_en

# From the clock tree on, setup is repaired at SS and hold at FF in one
# session. The margins cover the step from placement estimates to the routed
# tile, and the few picoseconds by which hold inside the tile reads worse in
# flat timing at the top.
TILE_SETUP_MARGIN ?= 10
TILE_HOLD_MARGIN ?= 10
TILE_CLOSE := $(TILE_ENV) CORNERS="SS FF" MAX_LAYER=M6 \
  SDC_FILES="$(TILE_SDC_DRIVERS) $(TILE_SDC_FUNC)" FREE_PORTS=scan_en \
  SETUP_MARGIN=$(TILE_SETUP_MARGIN) HOLD_MARGIN=$(TILE_HOLD_MARGIN)
TILE_BUILT := $(TILE_CLOSE) CLOCK_TREE_BUILT=1

# With the flat 0.25, global routing put 37% of M2 and 53% of M3 in use, and
# under 10% of M4 to M6. More of M2 and M3 is kept free for pin access, so
# that longer nets move up to M4 and M5. The first detailed-route pass then
# left 4,969 violations in 9.7 minutes, against 5,498 in 11.0.
TILE_LAYER_ADJUSTMENTS ?= M2 0.5 M3 0.4 M4 0.15 M5 0.15 M6 0.15

# TARGETS
.PHONY: tile-synth tile-scan tile-floorplan tile-pdn tile-gplace tile-place
.PHONY: tile-stitch tile-cts tile-grt tile-route tile-finish tile-gds
.PHONY: tile-report tile-abstract tile-lef ci-tile tile-clean
tile-synth: $(TILE_STAMPS)/1_synth.stamp
tile-scan: $(TILE_STAMPS)/2_1_scan.stamp
tile-floorplan: $(TILE_STAMPS)/2_2_floorplan.stamp
tile-pdn: $(TILE_STAMPS)/2_3_pdn.stamp
tile-gplace: $(TILE_STAMPS)/3_1_gplace.stamp
tile-place: $(TILE_STAMPS)/3_2_place.stamp
tile-stitch: $(TILE_STAMPS)/3_3_stitch.stamp
tile-cts: $(TILE_STAMPS)/4_1_cts.stamp
tile-grt: $(TILE_STAMPS)/5_1_grt.stamp
tile-route: $(TILE_STAMPS)/5_2_route.stamp
tile-finish: $(TILE_STAMPS)/6_final.stamp
tile-gds: $(TILE_STAMPS)/6_gds.stamp $(TILE_STAMPS)/6_image.stamp
tile-report: $(TILE_STAMPS)/report_func.stamp $(TILE_STAMPS)/report_shift.stamp
tile-lef: $(TILE_STAMPS)/abstract_lef.stamp
tile-abstract: tile-lef $(TILE_STAMPS)/abstract_SS.stamp \
  $(TILE_STAMPS)/abstract_TT.stamp $(TILE_STAMPS)/abstract_FF.stamp
ci-tile: $(TILE_STAMPS)/ci_func.stamp $(TILE_STAMPS)/ci_shift.stamp
	@grep -h -E "^(PASS|FAIL) " $(TILE)/logs/ci_func.log $(TILE)/logs/ci_shift.log

tile-clean:
	rm -rf $(TILE)

# SYNTHESIS
$(TILE_STAMPS)/1_synth.stamp: FORCE
	$(call run_stage,1_synth,$(TILE),$(TILE_RTL) flow/synth.tcl $(TILE_ABC) $(TILE_ADDER_MAP),$(TILE)/1_synth.v,\
	  env $(TILE_ENV) THREADS=$(THREADS) RTL_FILES="$(TILE_RTL)" ABC_SCRIPT=$(TILE_ABC) \
	  ADDER_MAP=$(TILE_ADDER_MAP) CLOCK_PERIOD=$(TILE_PERIOD) OUT_NETLIST=$(TILE)/1_synth.v $(YOSYS) -c flow/synth.tcl)

# SCAN REPLACEMENT
$(TILE_STAMPS)/2_1_scan.stamp: $(TILE_STAMPS)/1_synth.stamp FORCE
	$(call run_stage,2_1_scan,$(TILE),$(TILE)/1_synth.v flow/scan.tcl $(FLOW_COMMON),$(TILE)/2_1_scan.odb,\
	  env $(TILE_STA) IN_NETLIST=$(TILE)/1_synth.v OUT_DB=$(TILE)/2_1_scan.odb \
	  OUT_NETLIST=$(TILE)/2_1_scan.v $(OPENROAD) flow/scan.tcl)

# FLOORPLAN
$(TILE_STAMPS)/2_2_floorplan.stamp: $(TILE_STAMPS)/2_1_scan.stamp FORCE
	$(call run_stage,2_2_floorplan,$(TILE),$(TILE)/2_1_scan.odb flow/tile_floorplan.tcl $(FLOW_COMMON),\
	  $(TILE)/2_2_floorplan.odb,\
	  env $(TILE_STA) UTIL=$(TILE_UTIL) ASPECT=$(TILE_ASPECT) OUTLINE="$(TILE_OUTLINE)" \
	  IN_DB=$(TILE)/2_1_scan.odb OUT_DB=$(TILE)/2_2_floorplan.odb $(OPENROAD) flow/tile_floorplan.tcl)

# POWER GRID
$(TILE_STAMPS)/2_3_pdn.stamp: $(TILE_STAMPS)/2_2_floorplan.stamp FORCE
	$(call run_stage,2_3_pdn,$(TILE),$(TILE)/2_2_floorplan.odb flow/tile_pdn.tcl $(FLOW_COMMON),$(TILE)/2_3_pdn.odb,\
	  env $(TILE_STA) IN_DB=$(TILE)/2_2_floorplan.odb OUT_DB=$(TILE)/2_3_pdn.odb \
	  $(OPENROAD) flow/tile_pdn.tcl)

# GLOBAL PLACEMENT
$(TILE_STAMPS)/3_1_gplace.stamp: $(TILE_STAMPS)/2_3_pdn.stamp FORCE
	$(call run_stage,3_1_gplace,$(TILE),$(TILE)/2_3_pdn.odb flow/global_place.tcl $(FLOW_COMMON) $(TILE_SDC_DRIVERS) $(TILE_SDC_FUNC),\
	  $(TILE)/3_1_gplace.odb,\
	  env $(TILE_STA) DENSITY=$(TILE_DENSITY) IN_DB=$(TILE)/2_3_pdn.odb OUT_DB=$(TILE)/3_1_gplace.odb \
	  $(OPENROAD) flow/global_place.tcl)

# DETAILED PLACEMENT AND REPAIR
$(TILE_STAMPS)/3_2_place.stamp: $(TILE_STAMPS)/3_1_gplace.stamp FORCE
	$(call run_stage,3_2_place,$(TILE),$(TILE)/3_1_gplace.odb flow/detail_place.tcl $(FLOW_COMMON) $(TILE_SDC_DRIVERS) $(TILE_SDC_FUNC),\
	  $(TILE)/3_2_place.odb,\
	  env $(TILE_STA) IN_DB=$(TILE)/3_1_gplace.odb OUT_DB=$(TILE)/3_2_place.odb \
	  $(OPENROAD) flow/detail_place.tcl)

# SCAN STITCHING
$(TILE_STAMPS)/3_3_stitch.stamp: $(TILE_STAMPS)/3_2_place.stamp FORCE
	$(call run_stage,3_3_stitch,$(TILE),$(TILE)/3_2_place.odb flow/scan_stitch.tcl $(FLOW_COMMON),\
	  $(TILE)/3_3_stitch.odb $(TILE)/reports/scan_chains.txt,\
	  env $(TILE_ENV) IN_DB=$(TILE)/3_2_place.odb OUT_DB=$(TILE)/3_3_stitch.odb \
	  $(OPENROAD) flow/scan_stitch.tcl)

# CLOCK TREE AND REPAIR
$(TILE_STAMPS)/4_1_cts.stamp: $(TILE_STAMPS)/3_3_stitch.stamp FORCE
	$(call run_stage,4_1_cts,$(TILE),$(TILE)/3_3_stitch.odb flow/cts.tcl $(FLOW_COMMON) $(TILE_SDC_DRIVERS) $(TILE_SDC_FUNC),\
	  $(TILE)/4_1_cts.odb,\
	  env $(TILE_CLOSE) IN_DB=$(TILE)/3_3_stitch.odb OUT_DB=$(TILE)/4_1_cts.odb \
	  $(OPENROAD) flow/cts.tcl)

# GLOBAL ROUTE AND REPAIR
$(TILE_STAMPS)/5_1_grt.stamp: $(TILE_STAMPS)/4_1_cts.stamp FORCE
	$(call run_stage,5_1_grt,$(TILE),$(TILE)/4_1_cts.odb flow/global_route.tcl $(FLOW_COMMON) $(TILE_SDC_DRIVERS) $(TILE_SDC_FUNC),\
	  $(TILE)/5_1_grt.odb,\
	  env $(TILE_BUILT) LAYER_ADJUSTMENTS="$(TILE_LAYER_ADJUSTMENTS)" \
	  IN_DB=$(TILE)/4_1_cts.odb OUT_DB=$(TILE)/5_1_grt.odb $(OPENROAD) flow/global_route.tcl)

# FILL AND DETAILED ROUTE
$(TILE_STAMPS)/5_2_route.stamp: $(TILE_STAMPS)/5_1_grt.stamp FORCE
	$(call run_stage,5_2_route,$(TILE),$(TILE)/5_1_grt.odb flow/detail_route.tcl $(FLOW_COMMON),\
	  $(TILE)/5_2_route.odb,\
	  env $(TILE_ENV) IN_DB=$(TILE)/5_1_grt.odb OUT_DB=$(TILE)/5_2_route.odb $(OPENROAD) flow/detail_route.tcl)

# FINAL DATABASE, NETLIST AND EXTRACTION
TILE_FINAL := $(TILE)/6_final.odb $(TILE)/6_final.def $(TILE)/6_final.v $(TILE)/6_final.spef
$(TILE_STAMPS)/6_final.stamp: $(TILE_STAMPS)/5_2_route.stamp FORCE
	$(call run_stage,6_final,$(TILE),$(TILE)/5_2_route.odb flow/finish.tcl $(FLOW_COMMON) $(TILE_SDC_DRIVERS) $(TILE_SDC_FUNC),\
	  $(TILE_FINAL),\
	  env $(TILE_BUILT) IN_DB=$(TILE)/5_2_route.odb OUT_DB=$(TILE)/6_final.odb OUT_DEF=$(TILE)/6_final.def \
	  OUT_NETLIST=$(TILE)/6_final.v OUT_SPEF=$(TILE)/6_final.spef $(OPENROAD) flow/finish.tcl)

# GDS AND PICTURE
$(TILE_STAMPS)/6_gds.stamp: $(TILE_STAMPS)/6_final.stamp FORCE
	$(call run_stage,6_gds,$(TILE),$(TILE)/6_final.def flow/stream_gds.sh flow/gds_no_timestamps.py,$(TILE)/6_final.gds,\
	  env VT_LIST="$(TILE_VT)" flow/stream_gds.sh xpc_tile $(TILE)/6_final.def $(TILE)/6_final.gds)

$(TILE_STAMPS)/6_image.stamp: $(TILE_STAMPS)/6_gds.stamp FORCE
	$(call run_stage,6_image,$(TILE),$(TILE)/6_final.gds flow/layout_image.py,$(TILE)/reports/layout.png,\
	  klayout -zz -rd gds=$(TILE)/6_final.gds -rd png=$(TILE)/reports/layout.png -r flow/layout_image.py)

# TIMING AT SS
# Each mode is timed as sign-off reads it, with scan_en held by case analysis.
$(TILE_STAMPS)/report_%.stamp: $(TILE_STAMPS)/3_2_place.stamp FORCE
	$(call run_stage,report_$*,$(TILE),$(TILE)/3_2_place.odb flow/report.tcl $(FLOW_COMMON) $(TILE_SDC),,\
	  env $(TILE_ENV) CORNERS=SS MODE=$* SDC_FILES="$(TILE_SDC_DRIVERS) constraints/xpc_tile.$*.sdc" \
	  $(if $(filter shift,$*),FLOP_CASE_PORTS=scan_en) IN_DB=$(TILE)/3_2_place.odb $(OPENROAD) flow/report.tcl)

# ABSTRACT
# The views are written from the routed tile, with its clock tree and its
# extracted parasitics.
$(TILE_STAMPS)/abstract_lef.stamp: $(TILE_STAMPS)/6_final.stamp FORCE
	$(call run_stage,abstract_lef,$(TILE),$(TILE)/6_final.odb flow/abstract_lef.tcl $(FLOW_COMMON),\
	  $(TILE)/xpc_tile.lef,\
	  env $(TILE_STA) IN_DB=$(TILE)/6_final.odb OUT_LEF=$(TILE)/xpc_tile.lef \
	  $(OPENROAD) flow/abstract_lef.tcl)

# One session a corner, and no driving cell, so that each view has its own
# corner's clock-to-output and no driver inside its arcs.
$(TILE_STAMPS)/abstract_%.stamp: $(TILE_STAMPS)/6_final.stamp FORCE
	$(call run_stage,abstract_$*,$(TILE),$(TILE)/6_final.odb $(TILE)/6_final.spef flow/abstract_lib.tcl $(FLOW_COMMON) $(TILE_SDC_FUNC),\
	  $(TILE)/xpc_tile_$*.lib,\
	  env $(TILE_ENV) CORNERS=$* SDC_FILES=$(TILE_SDC_FUNC) VIEW_FREE_PORTS=scan_en CLOCK_TREE_BUILT=1 \
	  IN_DB=$(TILE)/6_final.odb SPEF_FILE=$(TILE)/6_final.spef OUT_LIB=$(TILE)/xpc_tile_$*.lib \
	  $(OPENROAD) flow/abstract_lib.tcl)

# CI CHECKS
$(TILE_STAMPS)/ci_%.stamp: $(TILE_STAMPS)/3_1_gplace.stamp FORCE
	$(call run_stage,ci_$*,$(TILE),$(TILE)/3_1_gplace.odb flow/checks.tcl $(FLOW_COMMON) $(TILE_SDC),,\
	  env $(TILE_ENV) CORNERS=SS MODE=$* SDC_FILES="$(TILE_SDC_DRIVERS) constraints/xpc_tile.$*.sdc" \
	  $(if $(filter shift,$*),FLOP_CASE_PORTS=scan_en) IN_DB=$(TILE)/3_1_gplace.odb $(OPENROAD) flow/checks.tcl)
