# Aflao-RAST build. Every result is rebuilt from the committed sources and the installed tools.
# `make` builds the hand-off views; `make ci` is the test command; `make signoff` is the full sign-off.

SHELL := /bin/bash
JOBS ?= 8
LEVELS = rast_channel aflao_rast
HANDOFF = build/handoff

.PHONY: all
all: views

include flow/flow.mk
include flow/checks.mk

# bench, coverage and mutants on the RTL
.PHONY: bench
bench:
	signoff run signoff/aflao_rast.toml --only lock,design,bench -j $(JOBS) --out build/bench/aflao_rast
	signoff run signoff/rast_channel.toml --only lock,design,bench -j $(JOBS) --out build/bench/rast_channel

.PHONY: mutants
mutants:
	signoff run signoff/aflao_rast.toml --only mutants -j $(JOBS) --out build/mutants/aflao_rast

.PHONY: model
model:
	scripts/run_models.sh

.PHONY: four-state
four-state:
	scripts/four_state.sh

# continuous integration
.PHONY: ci
ci:
	scripts/ci.sh

.PHONY: ci-place-channel
ci-place-channel: rast_channel-place

.PHONY: ci-early-channel
ci-early-channel: rast_channel-place
	signoff run signoff/rast_channel.toml -j $(JOBS) --out build/early/rast_channel \
	  --early $(call FLOW_RESULTS,rast_channel)/3_place.odb

# the top is synthesized against an abstract of the placed partition, since CI does not route it
.PHONY: ci-early-top
ci-early-top:
	$(MAKE) --no-print-directory aflao_rast-synth RAST_ABSTRACT_SOURCE=3_place
	signoff run signoff/aflao_rast.toml -j $(JOBS) --out build/early/aflao_rast \
	  --early $(call FLOW_RESULTS,aflao_rast)/1_2_yosys.v

.PHONY: ci-floorplan-channel
ci-floorplan-channel: check-floorplan-rast_channel

# hand-off views
.PHONY: views
views: rast_channel-abstract aflao_rast-abstract
	mkdir -p $(HANDOFF)
	for level in $(LEVELS); do \
	  results=build/$$level/results/ihp-sg13g2/$$level/$$(if [ $$level = rast_channel ]; then \
	    echo $(rast_channel_HANDOFF); else echo $(aflao_rast_HANDOFF); fi); \
	  for view in gds v spef; do cp $$results/6_final.$$view $(HANDOFF)/$$level.$$view || exit 1; done; \
	  cp $$results/$$level.lef $$results/$${level}_slow.lib $$results/$${level}_typ.lib $$results/$${level}_fast.lib \
	    $(HANDOFF)/ || exit 1; \
	  for mode in func bist shift; do cp constraints/$$level.$$mode.sdc $(HANDOFF)/ || exit 1; done; \
	done

# layout pictures of the routed levels, committed under runs/pictures
.PHONY: pictures
pictures:
	mkdir -p build/pictures
	for level in $(LEVELS); do \
	  variant=$$(if [ $$level = rast_channel ]; then echo $(rast_channel_HANDOFF); else echo $(aflao_rast_HANDOFF); fi); \
	  PICTURE_DB=build/$$level/results/ihp-sg13g2/$$level/$$variant/6_final.odb PICTURE_BOXES=build/pictures/$$level.boxes \
	    openroad -no_init -no_splash -exit scripts/layout_boxes.tcl >build/pictures/$$level.log 2>&1 || exit 1; \
	  $${PYTHON_EXE:-python3} scripts/layout_picture.py build/pictures/$$level.boxes runs/pictures/$${level}_routed.png || exit 1; \
	done

# full sign-off of both levels and the project's own checks
# The partition's whole run goes to the default folder, where the top's levels check finds it.
.PHONY: signoff
signoff: views
	signoff run signoff/rast_channel.toml -j $(JOBS)
	signoff run signoff/aflao_rast.toml -j $(JOBS)
	$(MAKE) --no-print-directory checks
	scripts/four_state.sh

.PHONY: clean
clean:
	rm -rf build/*

# the four-state check must fail on an RTL copy that loses a control register's reset
.PHONY: four-state-bad-input
four-state-bad-input:
	! scripts/four_state.sh --patch tests/cases/four_state_lost_reset.patch

# the floorplan check must fail on a configuration at 60% utilization and on a database with bank 2 turned
.PHONY: ci-floorplan-bad-input
ci-floorplan-bad-input: rast_channel-place
	! timeout 900 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/tests/cases/floorplan_utilization.mk WORK_HOME=$(CURDIR)/build/rast_channel \
	  $(FLOW_ARGUMENTS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_utilization
	mkdir -p build/flow_scratch
	openroad -no_init -exit tests/cases/floorplan_rotated_macro.tcl
	! CHECK_ODB=$(CURDIR)/build/flow_scratch/rotated_macro.odb timeout 900 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/rast_channel/config.mk WORK_HOME=$(CURDIR)/build/rast_channel \
	  $(FLOW_ARGUMENTS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_rotated
