# CONTINUOUS INTEGRATION
# Function checks by the sign-off command, the model's own checks, the tile
# through global placement with its flow checks, the routing layers of every
# stage, the floorplan and scan targets of both levels, and the early
# sign-off runs of both levels.
SIGNOFF_CI := build/signoff

.PHONY: ci-model ci-function ci-stage-commands ci-layers ci-floorplan ci-early
ci: ci-model ci-function ci-tile ci-layers ci-floorplan ci-early

ci-model:
	python3 model/xpc_model.py --selftest
	python3 model/gen_cases.py --check

ci-function:
	signoff run signoff/xpc_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/ci_function

# The top's floorplan needs only the tile's outline and pins, so CI takes
# them from the tile's power grid stage rather than from the routed tile.
CI_TILE_LEF := $(TILE)/ci/xpc_tile.lef

$(TILE_STAMPS)/ci_lef.stamp: $(TILE_STAMPS)/2_3_pdn.stamp FORCE
	$(call run_stage,ci_lef,$(TILE),$(TILE)/2_3_pdn.odb flow/abstract_lef.tcl $(FLOW_COMMON),$(CI_TILE_LEF),\
	  mkdir -p $(TILE)/ci && env $(TILE_STA) IN_DB=$(TILE)/2_3_pdn.odb OUT_LEF=$(CI_TILE_LEF) \
	  $(OPENROAD) flow/abstract_lef.tcl)

# The damaged copy moves one sample pin to the north edge, so the check must
# fail on it before its pass on the real databases counts.
ci-floorplan: $(TILE_STAMPS)/2_2_floorplan.stamp $(TILE_STAMPS)/ci_lef.stamp
	$(MAKE) TOP_TILE_LEF=$(CI_TILE_LEF) TOP_TILE_LIB= top-floorplan
	env DB=$(TILE)/2_2_floorplan.odb PIN="in_data*" OUT_DB=$(TILE)/damaged_floorplan.odb \
	  $(OPENROAD) scripts/damage_floorplan.tcl > $(TILE)/logs/damage_floorplan.log
	! env LEVEL=xpc_tile DB=$(TILE)/damaged_floorplan.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(TILE)/logs/check_damaged.log
	grep -q "FAIL pin sides" $(TILE)/logs/check_damaged.log
	env LEVEL=xpc_tile DB=$(TILE)/2_2_floorplan.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl | grep -E "^(PASS|FAIL|check_floorplan)"
	env LEVEL=xpc_top DB=$(TOP)/2_2_floorplan.odb TILE_LEF=$(CI_TILE_LEF) \
	  $(OPENROAD) scripts/check_floorplan.tcl | grep -E "^(PASS|FAIL|check_floorplan)"

# ROUTING LAYERS
# A dry run of both levels' flows prints every stage's command with the
# settings that make would give it. The damaged copy raises MAX_LAYER in
# both clock tree stages to M9, and the check must fail on it first.
CI_LAYERS := build/ci_layers
CI_FLOW := tile-gds tile-abstract tile-report ci-tile $(TILE_STAMPS)/ci_lef.stamp \
  top-gds top-abstract top-report
CI_LEVELS := xpc_tile $(TILE) xpc_top $(TOP)

ci-stage-commands:
	@$(MAKE) --no-print-directory -n -B $(CI_FLOW)

ci-layers:
	@mkdir -p $(CI_LAYERS)
	$(MAKE) --no-print-directory -s ci-stage-commands > $(CI_LAYERS)/stage_commands.txt
	sed -E "/stamps\/4_1_cts\.stamp /s/MAX_LAYER=[^ ]*/MAX_LAYER=M9/" $(CI_LAYERS)/stage_commands.txt \
	  > $(CI_LAYERS)/damaged_commands.txt
	! env COMMANDS=$(CI_LAYERS)/damaged_commands.txt LEVEL_DIRS="$(CI_LEVELS)" \
	  $(OPENROAD) scripts/check_layers.tcl > $(CI_LAYERS)/check_damaged.log
	grep -q "FAIL xpc_tile MAX_LAYER .* 4_1_cts M9" $(CI_LAYERS)/check_damaged.log
	env COMMANDS=$(CI_LAYERS)/stage_commands.txt LEVEL_DIRS="$(CI_LEVELS)" \
	  $(OPENROAD) scripts/check_layers.tcl | grep -E "^(PASS|FAIL|check_layers)"

ci-early: $(TILE_STAMPS)/3_1_gplace.stamp $(TOP_STAMPS)/1_synth.stamp
	signoff run signoff/xpc_tile.toml --early $(TILE)/3_1_gplace.odb --out $(SIGNOFF_CI)/ci_early_tile
	signoff run signoff/xpc_top.toml --early $(TOP)/1_synth.v --out $(SIGNOFF_CI)/ci_early_top
