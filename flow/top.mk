TOP := build/xpc_top
TOP_STAMPS := $(TOP)/stamps
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7

# SOURCES
# The tile is a black box here, but the front end still resolves the modules
# that its body names, so all of the RTL is read.
TOP_RTL := rtl/xpc_pkg.sv $(filter-out rtl/xpc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC_DRIVERS := constraints/xpc_top.drivers.sdc
TOP_SDC_FUNC := constraints/xpc_top.func.sdc
TOP_SDC_SHIFT := constraints/xpc_top.shift.sdc
TOP_SDC := $(TOP_SDC_DRIVERS) $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) constraints/xpc_top.scan.sdc

# TILE VIEWS
# The tile's abstract LEF and its Liberty views are built first unless
# TOP_TILE_LEF names another LEF, in which case the tiles are black boxes to
# the timer unless TOP_TILE_LIB names views as well.
TOP_TILE_LEF ?= $(TILE)/xpc_tile.lef
TOP_TILE_OWN := $(filter $(TILE)/xpc_tile.lef,$(TOP_TILE_LEF))
TOP_TILE_DEPS := $(if $(TOP_TILE_OWN),$(addprefix $(TILE_STAMPS)/abstract_,lef.stamp SS.stamp TT.stamp FF.stamp))
TOP_TILE_LIB ?= $(if $(TOP_TILE_OWN),$(TILE)/xpc_tile_@CORNER@.lib)
TOP_RAM_LEF := $(TOP_PLATFORM)/lef/fakeram_256x128.lef
TOP_RAM_LIB := $(TOP_PLATFORM)/lib/NLDM/fakeram_256x128.lib
TOP_VIEWS := $(TOP_TILE_LEF) $(subst @CORNER@,SS,$(TOP_TILE_LIB))

# SETTINGS
# The top synthesizes to LVT with SLVT free. With RVT offered as well, ABC
# took RVT for 72% of the cells, and after placement the engine's inverse and
# matrix product stages missed setup by 87 ps (24 to 28 gates, mostly RVT
# XORs of the partial products). The later stages still load RVT, whose
# BUFx4 is the ports' driving cell.
TOP_SYNTH_VT ?= LVT SLVT
TOP_VT ?= LVT SLVT RVT
# The top maps with Yosys's own ABC script less its buffering step. ABC
# buffers fanout before any wire is known, and the placement's repair buffers
# the nets that it finds long or heavily loaded in any case. With the
# correction write-back in the engine, the step added 3,324 cells (55,137
# against 51,813, most of them SLVT buffers), which took the synthesized
# top over sign-off's size bar of 52,500.
TOP_ABC ?= flow/top_abc.script
TOP_ADDER_MAP ?= $(TILE_ADDER_MAP)
# The inverse's sums of three terms became $macc cells, whose final adder
# was a ripple chain (16 OA211 carries in the worst path), and with the
# clock period as ABC's target (-D 904) the synthesized netlist missed setup
# by 106 ps with ideal clocks, 53 ps after the clock tree. ABC maps against
# its own delay estimate, which has no wires: a target of 700 ps gave +17 ps
# with ideal clocks (600 gave the same netlist, 800 missed by 23 ps), but
# -41 ps after the clock tree. Synth's -arith_tree turns those sums into
# carry-save trees with one final adder, and gave +69 ps with ideal clocks
# for 47,869 cells (-noalumacc gave -33 ps).
TOP_ABC_TARGET ?= 700
TOP_SYNTH_ARGS ?= -arith_tree
TOP_DENSITY ?= 0.65
# Nets with more pins than this give no side to the cells on them at the
# start of global placement (clock, reset, scan enable and the wide enables).
TOP_SIDE_FANOUT ?= 40
# Register arrays are mapped to flops ahead of synth, and each SRAM wrapper
# keeps its own request registers, so that the sign-off comparison with the
# RTL can pair every register by name (runs/07).
TOP_ARRAYS_TO_FLOPS ?= 1
TOP_KEEP_REGISTERS ?= u_c*.req_q u_c*.we_q u_c*.addr_q u_c*.wdata_q

# Power of one tile for the drop estimate, in mW: the routed tile's sign-off
# power under the workload run.
TOP_TILE_MW ?= 7.8

TOP_ENV := DESIGN=xpc_top VT_LIST="$(TOP_VT)" REPORT_DIR=$(TOP)/reports
TOP_STA := $(TOP_ENV) CORNERS=SS MAX_LAYER=M7 \
  EXTRA_LEFS="$(TOP_RAM_LEF) $(TOP_TILE_LEF)" EXTRA_LIBS="$(TOP_RAM_LIB) $(TOP_TILE_LIB)" \
  SDC_FILES="$(TOP_SDC_DRIVERS) $(TOP_SDC_FUNC)" FREE_PORTS=scan_en

# TARGETS
.PHONY: top-synth top-scan top-floorplan top-pdn top-gplace top-place
.PHONY: top-report ci-top-early top-clean
top-synth: $(TOP_STAMPS)/1_synth.stamp
top-scan: $(TOP_STAMPS)/2_1_scan.stamp
top-floorplan: $(TOP_STAMPS)/2_2_floorplan.stamp
top-pdn: $(TOP_STAMPS)/2_3_pdn.stamp
top-gplace: $(TOP_STAMPS)/3_1_gplace.stamp
top-place: $(TOP_STAMPS)/3_2_place.stamp
top-report: $(TOP_STAMPS)/report_func.stamp $(TOP_STAMPS)/report_shift.stamp \
  $(TOP_STAMPS)/report_place.stamp

# The early sign-off run reads the synthesized netlist and whatever tile views
# exist, so it needs neither the tile flow nor placement.
ci-top-early: $(TOP_STAMPS)/1_synth.stamp
	signoff run signoff/xpc_top.toml --early $(TOP)/1_synth.v

top-clean:
	rm -rf $(TOP)

# SYNTHESIS
$(TOP_STAMPS)/1_synth.stamp: FORCE
	$(call run_stage,1_synth,$(TOP),$(TOP_RTL) flow/synth.tcl flow/top_synth.tcl $(TOP_ABC) $(TOP_ADDER_MAP),$(TOP)/1_synth.v,\
	  env $(TOP_ENV) VT_LIST="$(TOP_SYNTH_VT)" THREADS=$(THREADS) RTL_FILES="--blackboxed-module xpc_tile $(TOP_RTL)" \
	  ABC_SCRIPT=$(TOP_ABC) ADDER_MAP=$(TOP_ADDER_MAP) SYNTH_ARGS="$(TOP_SYNTH_ARGS)" \
	  ARRAYS_TO_FLOPS=$(TOP_ARRAYS_TO_FLOPS) KEEP_REGISTERS="$(TOP_KEEP_REGISTERS)" CLOCK_PERIOD=$(TOP_ABC_TARGET) OUT_NETLIST=$(TOP)/1_synth.v $(YOSYS) -c flow/top_synth.tcl)

# SCAN REPLACEMENT
$(TOP_STAMPS)/2_1_scan.stamp: $(TOP_STAMPS)/1_synth.stamp $(TOP_TILE_DEPS) FORCE
	$(call run_stage,2_1_scan,$(TOP),$(TOP)/1_synth.v $(TOP_VIEWS) flow/scan.tcl $(FLOW_COMMON),$(TOP)/2_1_scan.odb,\
	  env $(TOP_STA) IN_NETLIST=$(TOP)/1_synth.v OUT_DB=$(TOP)/2_1_scan.odb \
	  OUT_NETLIST=$(TOP)/2_1_scan.v $(OPENROAD) flow/scan.tcl)

# FLOORPLAN
$(TOP_STAMPS)/2_2_floorplan.stamp: $(TOP_STAMPS)/2_1_scan.stamp FORCE
	$(call run_stage,2_2_floorplan,$(TOP),$(TOP)/2_1_scan.odb flow/top_floorplan.tcl $(FLOW_COMMON),\
	  $(TOP)/2_2_floorplan.odb,\
	  env $(TOP_STA) IN_DB=$(TOP)/2_1_scan.odb OUT_DB=$(TOP)/2_2_floorplan.odb \
	  $(OPENROAD) flow/top_floorplan.tcl)

# POWER GRID
$(TOP_STAMPS)/2_3_pdn.stamp: $(TOP_STAMPS)/2_2_floorplan.stamp FORCE
	$(call run_stage,2_3_pdn,$(TOP),$(TOP)/2_2_floorplan.odb flow/top_pdn.tcl $(FLOW_COMMON),$(TOP)/2_3_pdn.odb,\
	  env $(TOP_STA) IN_DB=$(TOP)/2_2_floorplan.odb OUT_DB=$(TOP)/2_3_pdn.odb \
	  $(OPENROAD) flow/top_pdn.tcl)

# GLOBAL PLACEMENT
$(TOP_STAMPS)/3_1_gplace.stamp: $(TOP_STAMPS)/2_3_pdn.stamp FORCE
	$(call run_stage,3_1_gplace,$(TOP),$(TOP)/2_3_pdn.odb $(TOP_VIEWS) flow/top_gplace.tcl $(FLOW_COMMON) $(TOP_SDC),\
	  $(TOP)/3_1_gplace.odb,\
	  env $(TOP_STA) DENSITY=$(TOP_DENSITY) SIDE_FANOUT_LIMIT=$(TOP_SIDE_FANOUT) IN_DB=$(TOP)/2_3_pdn.odb OUT_DB=$(TOP)/3_1_gplace.odb \
	  $(OPENROAD) flow/top_gplace.tcl)

# DETAILED PLACEMENT AND REPAIR
# Electrical repair at the top puts a repeater at least every TOP_MAX_WIRE um
# and keeps TOP_SLEW_MARGIN percent below the slew limit. The resizer finds
# its shortest useful spacing at 151 um on the average wire (RSZ-0065). The
# extracted wires of runs/09 carry 23% more capacitance than that estimate,
# and the spacing scales with the inverse root of RC, so 130 um.
TOP_MAX_WIRE ?= 130
TOP_SLEW_MARGIN ?= 20
TOP_REPAIR := MAX_WIRE_UM=$(TOP_MAX_WIRE) SLEW_MARGIN=$(TOP_SLEW_MARGIN)
$(TOP_STAMPS)/3_2_place.stamp: $(TOP_STAMPS)/3_1_gplace.stamp FORCE
	$(call run_stage,3_2_place,$(TOP),$(TOP)/3_1_gplace.odb $(TOP_VIEWS) flow/top_dplace.tcl $(FLOW_COMMON) $(TOP_SDC),\
	  $(TOP)/3_2_place.odb,\
	  env $(TOP_STA) $(TOP_REPAIR) IN_DB=$(TOP)/3_1_gplace.odb OUT_DB=$(TOP)/3_2_place.odb \
	  $(OPENROAD) flow/top_dplace.tcl)

# TIMING AT SS
# Each mode is timed as sign-off reads it, with scan_en held by case analysis.
$(TOP_STAMPS)/report_%.stamp: $(TOP_STAMPS)/3_2_place.stamp FORCE
	$(call run_stage,report_$*,$(TOP),$(TOP)/3_2_place.odb $(TOP_VIEWS) flow/report.tcl $(FLOW_COMMON) $(TOP_SDC),,\
	  env $(TOP_STA) MODE=$* SDC_FILES="$(TOP_SDC_DRIVERS) constraints/xpc_top.$*.sdc" FREE_PORTS= \
	  $(if $(filter shift,$*),FLOP_CASE_PORTS=scan_en) IN_DB=$(TOP)/3_2_place.odb $(OPENROAD) flow/report.tcl)

# UTILIZATION, SRAM HOLD AND DROP
# The fast corner is loaded beside the slow one, because the SRAM inputs miss
# hold first there, and the typical one for the drop.
$(TOP_STAMPS)/report_place.stamp: $(TOP_STAMPS)/3_2_place.stamp FORCE
	$(call run_stage,report_place,$(TOP),$(TOP)/3_2_place.odb $(TOP_VIEWS) flow/top_report.tcl $(FLOW_COMMON) $(TOP_SDC),,\
	  env $(TOP_STA) CORNERS="SS FF TT" FREE_PORTS= TILE_MW=$(TOP_TILE_MW) \
	  EXTRA_LIBS="$(TOP_RAM_LIB) $(if $(wildcard $(subst @CORNER@,TT,$(TOP_TILE_LIB))),$(TOP_TILE_LIB))" \
	  IN_DB=$(TOP)/3_2_place.odb $(OPENROAD) flow/top_report.tcl)

# BACK END SETTINGS
# Setup is repaired at SS and hold at FF in one session from the clock tree
# on, as in the tile.
TOP_SETUP_MARGIN ?= 10
TOP_HOLD_MARGIN ?= 10
TOP_CLOSE := $(TOP_ENV) CORNERS="SS FF" MAX_LAYER=M7 \
  EXTRA_LEFS="$(TOP_RAM_LEF) $(TOP_TILE_LEF)" EXTRA_LIBS="$(TOP_RAM_LIB) $(TOP_TILE_LIB)" \
  SDC_FILES="$(TOP_SDC_DRIVERS) $(TOP_SDC_FUNC)" FREE_PORTS=scan_en \
  SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN)
TOP_BUILT := $(TOP_CLOSE) CLOCK_TREE_BUILT=1

# The SRAMs run 110 ps ahead of the registers at SS (about 70 ps at FF). That
# covers their 50 ps input hold, and stays below their 196 ps of fastest
# clock-to-output, which the read data registers need for their own hold.
TOP_SRAM_CLOCK_LEAD ?= 110
# The tile's adjustments left 12 gcells of vertical overflow at the south
# edge of the spine over the middle channel, where the tap broadcast and the
# distribution nets turn down into tiles 3 and 4. The vertical layers keep
# more of their tracks.
TOP_LAYER_ADJUSTMENTS ?= M2 0.5 M3 0.3 M4 0.15 M5 0.1 M6 0.15 M7 0.1
TOP_TILE_GDS := $(TILE)/6_final.gds

.PHONY: top-stitch top-cts top-balance top-grt top-route top-eco top-hold top-finish top-gds top-abstract
top-stitch: $(TOP_STAMPS)/3_3_stitch.stamp
top-cts: $(TOP_STAMPS)/4_1_cts.stamp
top-balance: $(TOP_STAMPS)/4_2_balance.stamp
top-grt: $(TOP_STAMPS)/5_1_grt.stamp
top-route: $(TOP_STAMPS)/5_2_route.stamp
top-eco: $(TOP_STAMPS)/5_4_eco_route.stamp
top-hold: $(TOP_STAMPS)/5_6_hold_route.stamp
top-finish: $(TOP_STAMPS)/6_final.stamp
top-gds: $(TOP_STAMPS)/6_gds.stamp $(TOP_STAMPS)/6_image.stamp
top-abstract: $(TOP_STAMPS)/abstract_lef.stamp $(TOP_STAMPS)/abstract_SS.stamp \
  $(TOP_STAMPS)/abstract_TT.stamp $(TOP_STAMPS)/abstract_FF.stamp

# SCAN STITCHING
# Ports 0 to 15 run through the tiles' own chains, and 16 to 19 take the
# top's registers.
$(TOP_STAMPS)/3_3_stitch.stamp: $(TOP_STAMPS)/3_2_place.stamp FORCE
	$(call run_stage,3_3_stitch,$(TOP),$(TOP)/3_2_place.odb flow/scan_stitch.tcl $(FLOW_COMMON),\
	  $(TOP)/3_3_stitch.odb $(TOP)/reports/scan_chains.txt,\
	  env $(TOP_ENV) SCAN_PORTS="16 17 18 19" IN_DB=$(TOP)/3_2_place.odb OUT_DB=$(TOP)/3_3_stitch.odb \
	  $(OPENROAD) flow/scan_stitch.tcl)

# CLOCK TREE AND REPAIR
$(TOP_STAMPS)/4_1_cts.stamp: $(TOP_STAMPS)/3_3_stitch.stamp FORCE
	$(call run_stage,4_1_cts,$(TOP),$(TOP)/3_3_stitch.odb $(TOP_VIEWS) flow/cts.tcl flow/top_trunk.tcl flow/top_taps.tcl $(FLOW_COMMON) $(TOP_SDC),\
	  $(TOP)/4_1_cts.odb,\
	  env $(TOP_CLOSE) CLOCK_TRUNK=1 SRAM_CLOCK_LEAD_PS=$(TOP_SRAM_CLOCK_LEAD) IN_DB=$(TOP)/3_3_stitch.odb \
	  OUT_DB=$(TOP)/4_1_cts.odb $(OPENROAD) flow/cts.tcl)

# TAP BALANCE ON GLOBAL-ROUTE PARASITICS
$(TOP_STAMPS)/4_2_balance.stamp: $(TOP_STAMPS)/4_1_cts.stamp FORCE
	$(call run_stage,4_2_balance,$(TOP),$(TOP)/4_1_cts.odb $(TOP_VIEWS) flow/top_clock_balance.tcl flow/top_taps.tcl $(FLOW_COMMON) $(TOP_SDC),\
	  $(TOP)/4_2_balance.odb,\
	  env $(TOP_BUILT) LAYER_ADJUSTMENTS="$(TOP_LAYER_ADJUSTMENTS)" SRAM_CLOCK_LEAD_PS=$(TOP_SRAM_CLOCK_LEAD) \
	  IN_DB=$(TOP)/4_1_cts.odb OUT_DB=$(TOP)/4_2_balance.odb $(OPENROAD) flow/top_clock_balance.tcl)

# GLOBAL ROUTE AND REPAIR
$(TOP_STAMPS)/5_1_grt.stamp: $(TOP_STAMPS)/4_2_balance.stamp FORCE
	$(call run_stage,5_1_grt,$(TOP),$(TOP)/4_2_balance.odb $(TOP_VIEWS) flow/top_global_route.tcl flow/top_taps.tcl $(FLOW_COMMON) $(TOP_SDC),\
	  $(TOP)/5_1_grt.odb,\
	  env $(TOP_BUILT) $(TOP_REPAIR) LAYER_ADJUSTMENTS="$(TOP_LAYER_ADJUSTMENTS)" SRAM_CLOCK_LEAD_PS=$(TOP_SRAM_CLOCK_LEAD) \
	  IN_DB=$(TOP)/4_2_balance.odb OUT_DB=$(TOP)/5_1_grt.odb $(OPENROAD) flow/top_global_route.tcl)

# FILL AND DETAILED ROUTE
$(TOP_STAMPS)/5_2_route.stamp: $(TOP_STAMPS)/5_1_grt.stamp FORCE
	$(call run_stage,5_2_route,$(TOP),$(TOP)/5_1_grt.odb flow/detail_route.tcl $(FLOW_COMMON),\
	  $(TOP)/5_2_route.odb,\
	  env $(TOP_ENV) IN_DB=$(TOP)/5_1_grt.odb OUT_DB=$(TOP)/5_2_route.odb $(OPENROAD) flow/detail_route.tcl)

# ECO ON THE ROUTED DATABASE
# Taps balanced on extracted wires, setup sizing, clock delay for the last
# setup misses, hold buffers, and drivers resized for slew, with an
# incremental global route (flow/top_eco.tcl), then the detailed route of
# the changes (flow/top_eco_route.sh).
TOP_TAP_STEP ?= 25
TOP_HOLD_CELL ?= BUFx2_ASAP7_75t_R
# The final stage of runs/20 read -1.5 ps of hold at FF after a repair to
# 4 ps (scan_in[8] into tile 4's scan input, -1.1 ps at sign-off): the ECO
# route moves such a path by more than 5 ps.
TOP_ECO_HOLD_MARGIN ?= 8
TOP_ECO_SETUP_GUARD ?= 50
TOP_ECO_WIRE_SLEW ?= 250
TOP_WIRE_BUFFER ?= BUFx12f_ASAP7_75t_L
# The tap delay buffer took 13.3 to 15.3 ps at FF within the tap chains of
# runs/15's hold report, before the late derate of a capture clock.
TOP_SKEW_HOLD_COST ?= 16
# The project's skew check allows 100 ps between registers on one path, and
# sign-off 45.2 ps between a port register and the mean. Both are kept with
# 20 and 15 ps to spare for the wires that the ECO route changes.
TOP_ECO_SKEW_LIMIT ?= 80
TOP_PORT_SKEW_ROOM ?= 30
# Flat timing minus the tile's derated Liberty view at SS (runs/19): on
# runs/17's build -15.7 ps for the freeze, -13.6 ps for the direction and
# -21.5 ps for the tap bus, on runs/18's -26.5, -17.4 and -16.8 ps, from the
# slew at the tile's pins.
TOP_TILE_SETUP_MARGIN ?= 27

$(TOP_STAMPS)/5_3_extract.stamp: $(TOP_STAMPS)/5_2_route.stamp FORCE
	$(call run_stage,5_3_extract,$(TOP),$(TOP)/5_2_route.odb $(TOP_VIEWS) flow/extract.tcl $(FLOW_COMMON) $(TOP_SDC),\
	  $(TOP)/5_3_extract.spef,\
	  env $(TOP_BUILT) IN_DB=$(TOP)/5_2_route.odb OUT_SPEF=$(TOP)/5_3_extract.spef $(OPENROAD) flow/extract.tcl)

$(TOP_STAMPS)/5_3_eco.stamp: $(TOP_STAMPS)/5_3_extract.stamp FORCE
	$(call run_stage,5_3_eco,$(TOP),$(TOP)/5_2_route.odb $(TOP)/5_3_extract.spef $(TOP_VIEWS) flow/top_eco.tcl flow/top_taps.tcl $(FLOW_COMMON) $(TOP_SDC),\
	  $(TOP)/5_3_eco.odb,\
	  env $(TOP_BUILT) SPEF_FILE=$(TOP)/5_3_extract.spef SRAM_CLOCK_LEAD_PS=$(TOP_SRAM_CLOCK_LEAD) TAP_STEP_PS=$(TOP_TAP_STEP) HOLD_CELL=$(TOP_HOLD_CELL) \
	  ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SETUP_GUARD=$(TOP_ECO_SETUP_GUARD) \
	  ECO_WIRE_SLEW_PS=$(TOP_ECO_WIRE_SLEW) WIRE_BUFFER=$(TOP_WIRE_BUFFER) \
	  SKEW_HOLD_COST_PS=$(TOP_SKEW_HOLD_COST) ECO_SKEW_LIMIT_PS=$(TOP_ECO_SKEW_LIMIT) PORT_SKEW_ROOM_PS=$(TOP_PORT_SKEW_ROOM) \
	  TILE_SETUP_MARGIN_PS=$(TOP_TILE_SETUP_MARGIN) \
	  IN_DB=$(TOP)/5_2_route.odb OUT_DB=$(TOP)/5_3_eco.odb $(OPENROAD) flow/top_eco.tcl)

$(TOP_STAMPS)/5_4_eco_route.stamp: $(TOP_STAMPS)/5_3_eco.stamp FORCE
	$(call run_stage,5_4_eco_route,$(TOP),$(TOP)/5_3_eco.odb flow/top_eco_route.tcl flow/top_eco_route.sh $(FLOW_COMMON),\
	  $(TOP)/5_4_eco_route.odb,\
	  flow/top_eco_route.sh $(TOP)/logs/5_4_eco_route_attempt.log \
	  env $(TOP_ENV) IN_DB=$(TOP)/5_3_eco.odb OUT_DB=$(TOP)/5_4_eco_route.odb $(OPENROAD) flow/top_eco_route.tcl)

# HOLD BUFFERS ON THE ECO ROUTE
# Hold buffers for the endpoints that the ECO route moved under the margin
# (flow/top_hold_eco.tcl), and the detailed route of their nets. The stage
# changes no clock wire, so its margin covers the gap between the flow's
# timing and sign-off's, 1.5 ps on runs/21's worst hold path.
TOP_LATE_HOLD_MARGIN ?= 5
$(TOP_STAMPS)/5_5_extract.stamp: $(TOP_STAMPS)/5_4_eco_route.stamp FORCE
	$(call run_stage,5_5_extract,$(TOP),$(TOP)/5_4_eco_route.odb $(TOP_VIEWS) flow/extract.tcl $(FLOW_COMMON) $(TOP_SDC),\
	  $(TOP)/5_5_extract.spef,\
	  env $(TOP_BUILT) IN_DB=$(TOP)/5_4_eco_route.odb OUT_SPEF=$(TOP)/5_5_extract.spef $(OPENROAD) flow/extract.tcl)

$(TOP_STAMPS)/5_5_hold.stamp: $(TOP_STAMPS)/5_5_extract.stamp FORCE
	$(call run_stage,5_5_hold,$(TOP),$(TOP)/5_4_eco_route.odb $(TOP)/5_5_extract.spef $(TOP_VIEWS) flow/top_hold_eco.tcl $(FLOW_COMMON) $(TOP_SDC),\
	  $(TOP)/5_5_hold.odb,\
	  env $(TOP_BUILT) SPEF_FILE=$(TOP)/5_5_extract.spef HOLD_MARGIN=$(TOP_LATE_HOLD_MARGIN) \
	  SETUP_GUARD=$(TOP_ECO_SETUP_GUARD) HOLD_CELL=$(TOP_HOLD_CELL) \
	  IN_DB=$(TOP)/5_4_eco_route.odb OUT_DB=$(TOP)/5_5_hold.odb $(OPENROAD) flow/top_hold_eco.tcl)

$(TOP_STAMPS)/5_6_hold_route.stamp: $(TOP_STAMPS)/5_5_hold.stamp FORCE
	$(call run_stage,5_6_hold_route,$(TOP),$(TOP)/5_5_hold.odb flow/top_hold_route.tcl flow/top_eco_route.sh $(FLOW_COMMON),\
	  $(TOP)/5_6_hold_route.odb,\
	  flow/top_eco_route.sh $(TOP)/logs/5_6_hold_route_attempt.log \
	  env $(TOP_ENV) IN_DB=$(TOP)/5_5_hold.odb OUT_DB=$(TOP)/5_6_hold_route.odb $(OPENROAD) flow/top_hold_route.tcl)

# FINAL DATABASE, NETLIST AND EXTRACTION
TOP_FINAL := $(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef
$(TOP_STAMPS)/6_final.stamp: $(TOP_STAMPS)/5_6_hold_route.stamp FORCE
	$(call run_stage,6_final,$(TOP),$(TOP)/5_6_hold_route.odb $(TOP_VIEWS) flow/finish.tcl $(FLOW_COMMON) $(TOP_SDC),\
	  $(TOP_FINAL),\
	  env $(TOP_BUILT) IN_DB=$(TOP)/5_6_hold_route.odb OUT_DB=$(TOP)/6_final.odb OUT_DEF=$(TOP)/6_final.def \
	  OUT_NETLIST=$(TOP)/6_final.v OUT_SPEF=$(TOP)/6_final.spef $(OPENROAD) flow/finish.tcl)

# GDS AND PICTURE
$(TOP_STAMPS)/6_gds.stamp: $(TOP_STAMPS)/6_final.stamp $(TILE_STAMPS)/6_gds.stamp FORCE
	$(call run_stage,6_gds,$(TOP),$(TOP)/6_final.def $(TOP_TILE_LEF) $(TOP_TILE_GDS) flow/stream_gds.sh flow/gds_no_timestamps.py,$(TOP)/6_final.gds,\
	  env VT_LIST="$(TOP_VT)" EXTRA_LEFS="$(TOP_RAM_LEF) $(TOP_TILE_LEF)" EXTRA_GDS=$(TOP_TILE_GDS) \
	  GDS_ALLOW_EMPTY="fakeram.*" flow/stream_gds.sh xpc_top $(TOP)/6_final.def $(TOP)/6_final.gds)

$(TOP_STAMPS)/6_image.stamp: $(TOP_STAMPS)/6_gds.stamp FORCE
	$(call run_stage,6_image,$(TOP),$(TOP)/6_final.gds flow/layout_image.py,$(TOP)/reports/layout.png,\
	  klayout -zz -rd gds=$(TOP)/6_final.gds -rd png=$(TOP)/reports/layout.png -rd layers="30 40 50 60 70" \
	  -r flow/layout_image.py)

# ABSTRACT
$(TOP_STAMPS)/abstract_lef.stamp: $(TOP_STAMPS)/6_final.stamp FORCE
	$(call run_stage,abstract_lef,$(TOP),$(TOP)/6_final.odb flow/abstract_lef.tcl $(FLOW_COMMON),\
	  $(TOP)/xpc_top.lef,\
	  env $(TOP_STA) IN_DB=$(TOP)/6_final.odb OUT_LEF=$(TOP)/xpc_top.lef \
	  $(OPENROAD) flow/abstract_lef.tcl)

# One session a corner, and no driving cell, as for the tile.
$(TOP_STAMPS)/abstract_%.stamp: $(TOP_STAMPS)/6_final.stamp FORCE
	$(call run_stage,abstract_$*,$(TOP),$(TOP)/6_final.odb $(TOP)/6_final.spef $(TOP_VIEWS) flow/abstract_lib.tcl $(FLOW_COMMON) $(TOP_SDC_FUNC),\
	  $(TOP)/xpc_top_$*.lib,\
	  env $(TOP_ENV) CORNERS=$* MAX_LAYER=M7 EXTRA_LEFS="$(TOP_RAM_LEF) $(TOP_TILE_LEF)" \
	  EXTRA_LIBS="$(TOP_RAM_LIB) $(TOP_TILE_LIB)" SDC_FILES=$(TOP_SDC_FUNC) VIEW_FREE_PORTS=scan_en \
	  CLOCK_TREE_BUILT=1 IN_DB=$(TOP)/6_final.odb SPEF_FILE=$(TOP)/6_final.spef OUT_LIB=$(TOP)/xpc_top_$*.lib \
	  $(OPENROAD) flow/abstract_lib.tcl)
