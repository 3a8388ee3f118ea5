# HAND-OFF VIEWS
# GDS, abstract LEF, Liberty for each corner, netlist, SPEF and one SDC for
# each mode of each level, collected from the build.
HANDOFF := build/handoff
HANDOFF_MODES := func shift
HANDOFF_SDC_STAMPS := $(foreach mode,$(HANDOFF_MODES),$(TILE_STAMPS)/handoff_$(mode).stamp \
  $(TOP_STAMPS)/handoff_$(mode).stamp)

.PHONY: handoff signoff
handoff: tile-gds tile-abstract top-gds top-abstract $(HANDOFF_SDC_STAMPS)
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/xpc_tile $(HANDOFF)/xpc_top
	cp $(TILE)/6_final.gds $(TILE)/xpc_tile.lef $(TILE)/xpc_tile_SS.lib $(TILE)/xpc_tile_TT.lib \
	  $(TILE)/xpc_tile_FF.lib $(TILE)/6_final.v $(TILE)/6_final.spef \
	  $(foreach mode,$(HANDOFF_MODES),$(TILE)/handoff/xpc_tile.$(mode).sdc) $(HANDOFF)/xpc_tile
	cp $(TOP)/6_final.gds $(TOP)/xpc_top.lef $(TOP)/xpc_top_SS.lib $(TOP)/xpc_top_TT.lib \
	  $(TOP)/xpc_top_FF.lib $(TOP)/6_final.v $(TOP)/6_final.spef \
	  $(foreach mode,$(HANDOFF_MODES),$(TOP)/handoff/xpc_top.$(mode).sdc) $(HANDOFF)/xpc_top
	cd $(HANDOFF) && for level in xpc_tile xpc_top; do \
	  mv $$level/6_final.gds $$level/$$level.gds; mv $$level/6_final.v $$level/$$level.v; \
	  mv $$level/6_final.spef $$level/$$level.spef; done
	ls -l $(HANDOFF)/*

# The project's SDCs source the scan ports' file by a path in the tree and
# the sign-off helper for the port budgets, so they are not copied. Each
# mode is read as sign-off reads it, drivers first, on the final netlist and
# SPEF, and written out again by the timer, which leaves plain values and
# the budgets' reference register in one file.
$(TILE_STAMPS)/handoff_%.stamp: $(TILE_STAMPS)/6_final.stamp FORCE
	$(call run_stage,handoff_$*,$(TILE),$(TILE)/6_final.v $(TILE)/6_final.spef flow/handoff_sdc.tcl \
	  $(FLOW_COMMON) $(TILE_SDC),$(TILE)/handoff/xpc_tile.$*.sdc,\
	  env $(TILE_ENV) SDC_FILES="$(TILE_SDC_DRIVERS) constraints/xpc_tile.$*.sdc" \
	  IN_NETLIST=$(TILE)/6_final.v SPEF_FILE=$(TILE)/6_final.spef LIBERTY_DIR=$(TILE)/handoff/liberty_$* \
	  OUT_SDC=$(TILE)/handoff/xpc_tile.$*.sdc $(OPENROAD) flow/handoff_sdc.tcl)

$(TOP_STAMPS)/handoff_%.stamp: $(TOP_STAMPS)/6_final.stamp $(TOP_TILE_DEPS) FORCE
	$(call run_stage,handoff_$*,$(TOP),$(TOP)/6_final.v $(TOP)/6_final.spef $(TOP_TILE_LEF) \
	  $(foreach corner,SS TT FF,$(subst @CORNER@,$(corner),$(TOP_TILE_LIB))) flow/handoff_sdc.tcl \
	  $(FLOW_COMMON) $(TOP_SDC),$(TOP)/handoff/xpc_top.$*.sdc,\
	  env $(TOP_ENV) EXTRA_LEFS="$(TOP_RAM_LEF) $(TOP_TILE_LEF)" EXTRA_LIBS="$(TOP_RAM_LIB) $(TOP_TILE_LIB)" \
	  SDC_FILES="$(TOP_SDC_DRIVERS) constraints/xpc_top.$*.sdc" \
	  IN_NETLIST=$(TOP)/6_final.v SPEF_FILE=$(TOP)/6_final.spef LIBERTY_DIR=$(TOP)/handoff/liberty_$* \
	  OUT_SDC=$(TOP)/handoff/xpc_top.$*.sdc $(OPENROAD) flow/handoff_sdc.tcl)

# SIGN-OFF
# Every level is built to GDS, then the sign-off command runs on the tile and
# on the top, and the project's own checks follow. Each step runs even when
# an earlier one failed, and the target fails if any did: a step leaves a
# .passed mark only when it passed, and a step without one counts as failed.
# The tile's run needs only the tile, so under make -j2 it runs while the top
# is built; the project's checks run beside the top's sign-off run.
SIGNOFF_OUT := build/signoff
SIGNOFF_JOBS ?= 6
# Extra arguments of each level's run, such as --record
SIGNOFF_ARGS ?=
SIGNOFF_CHECKS := scan-sim-tile scan-sim-top reset-sim flat-timing hier-skew vt-share tile-util
SIGNOFF_LEVELS := xpc_tile xpc_top
SIGNOFF_STEPS := $(SIGNOFF_LEVELS) $(SIGNOFF_CHECKS)

.PHONY: $(addprefix signoff-step-,$(SIGNOFF_STEPS))
signoff-step-xpc_tile: tile-gds tile-abstract
signoff-step-xpc_top: handoff signoff-step-xpc_tile
$(addprefix signoff-step-,$(SIGNOFF_CHECKS)): handoff

$(addprefix signoff-step-,$(SIGNOFF_LEVELS)): signoff-step-%:
	@mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_OUT)/$*.passed
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$* \
	  > $(SIGNOFF_OUT)/$*.log 2>&1 && touch $(SIGNOFF_OUT)/$*.passed; \
	  tail -n 30 $(SIGNOFF_OUT)/$*.log

$(addprefix signoff-step-,$(SIGNOFF_CHECKS)): signoff-step-%:
	@mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_OUT)/$*.passed
	$(MAKE) --no-print-directory $* && touch $(SIGNOFF_OUT)/$*.passed; true

signoff: $(addprefix signoff-step-,$(SIGNOFF_STEPS))
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  [ -f $(SIGNOFF_OUT)/$$step.passed ] || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and check passed"
