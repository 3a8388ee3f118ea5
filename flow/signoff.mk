# HAND-OFF VIEWS
# GDS, abstract LEF, Liberty for each corner, netlist, SPEF and the SDCs of
# each level, collected from the build.
HANDOFF := build/handoff

.PHONY: handoff signoff
handoff: tile-gds tile-abstract top-gds top-abstract
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/xpc_tile $(HANDOFF)/xpc_top
	cp $(TILE)/6_final.gds $(TILE)/xpc_tile.lef $(TILE)/xpc_tile_SS.lib $(TILE)/xpc_tile_TT.lib \
	  $(TILE)/xpc_tile_FF.lib $(TILE)/6_final.v $(TILE)/6_final.spef $(TILE_SDC) $(HANDOFF)/xpc_tile
	cp $(TOP)/6_final.gds $(TOP)/xpc_top.lef $(TOP)/xpc_top_SS.lib $(TOP)/xpc_top_TT.lib \
	  $(TOP)/xpc_top_FF.lib $(TOP)/6_final.v $(TOP)/6_final.spef $(TOP_SDC) $(HANDOFF)/xpc_top
	cd $(HANDOFF) && for level in xpc_tile xpc_top; do \
	  mv $$level/6_final.gds $$level/$$level.gds; mv $$level/6_final.v $$level/$$level.v; \
	  mv $$level/6_final.spef $$level/$$level.spef; done
	ls -l $(HANDOFF)/*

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
