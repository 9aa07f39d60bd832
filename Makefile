# Aflao-RAST build. Every result is rebuilt from the committed sources and the installed tools.
# `make` builds both levels and their hand-off views, `make ci` is the test command, and
# `make signoff` is the full sign-off.

SHELL := /bin/bash
JOBS ?= 8
LEVELS = rast_channel aflao_rast
HANDOFF = build/handoff

.PHONY: all
all: views

include flow/flow.mk
include flow/checks.mk
include flow/power.mk

# bench, coverage and mutants on the RTL
.PHONY: bench
bench:
	signoff run signoff/aflao_rast.toml --only lock,design,bench -j $(JOBS) --out build/bench/aflao_rast
	signoff run signoff/rast_channel.toml --only lock,design,bench -j $(JOBS) --out build/bench/rast_channel

.PHONY: mutants
mutants:
	signoff run signoff/aflao_rast.toml --only mutants -j $(JOBS) --out build/mutants/aflao_rast

# the bist, workload and status_clear tests and the zoom_off tests of the bench on the
# released routed netlists (top and partition)
NETLIST_BENCH_TESTS = bist workload status_clear zoom_off_sustained zoom_off_commit zoom_off_reset zoom_off_control

.PHONY: netlist-bench
netlist-bench:
	NETLIST_BENCH_TOP=$(RELEASE_aflao_rast)/6_final.v NETLIST_BENCH_CHANNEL=$(RELEASE_rast_channel)/6_final.v \
	  scripts/netlist_bench.sh $(NETLIST_BENCH_TESTS)

# formal proofs of mutant survivors of both levels; each bad-input variant must fail
.PHONY: mutant-proofs
mutant-proofs:
	scripts/mutant_proofs.sh

# release 1.5's readout engine and command decoder against the current RTL; each bad input must fail
.PHONY: rtl-equiv
rtl-equiv:
	scripts/rtl_equiv.sh

# a harness that leaves an input of the proved module open must stop the proofs before sby
unconnected_reason = '^mutant_proofs: p109 input mbist_mode of u_mutant \(command_decoder_m109\) is unconnected$$'

.PHONY: mutant-proofs-bad-input
mutant-proofs-bad-input:
	mkdir -p $(CHECKS_BAD_OUT)
	@failed=0; \
	$(call expect_failure,mutant_proofs_unconnected,MUTANT_PROOFS_CASES=tests/cases/mutant_proofs_unconnected \
	  MUTANT_PROOFS_BUILD=build/mutant_proofs_unconnected scripts/mutant_proofs.sh,$(unconnected_reason)) \
	echo "mutant-proofs-bad-input: $$failed cases did not fail as required"; \
	test $$failed -eq 0

# the proofs behind the case analysis on the held BIST mode register in the top's mode constraints
.PHONY: mode-proofs
mode-proofs:
	MUTANT_PROOFS_CASES=tests/cases/mode_proofs MUTANT_PROOFS_BUILD=build/mode_proofs MUTANT_PROOFS_LABEL="MODE PROOFS" \
	  scripts/mutant_proofs.sh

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
# Each level's views come from the released layout, its second ECO round:
# GDS (the top's with the four partitions merged), LEF abstract, Liberty at three corners,
# routed netlist, SPEF of every corner that sign-off extracts, the constraint sources of each
# mode, and the pin order. The resolved SDC of each mode comes from the sign-off run
# (handoff-sdc). The macro, BIST and scan map is generated from both routed netlists and
# their chains.
handoff_results = build/$(1)/results/ihp-sg13g2/$(1)/$($(1)_HANDOFF)
handoff_corners = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# sign-off's own extraction of the hand-off layout, kept while the layout is unchanged
define level_handoff_extract
.PHONY: $(1)-extract_handoff
$(1)-extract_handoff: $(1)-$($(1)_HANDOFF)
	flow/stamp.sh $(1)_extract_handoff build/signoff/$(1)_extract_handoff/parasitics/fast_1p32V_m40C.spef \
	  "signoff run signoff/$(1).toml -D $($(1)_LAYOUT_VAR)=$(call handoff_results,$(1)) --only parasitics -j $(FLOW_CORES) --out build/signoff/$(1)_extract_handoff" \
	  $(call handoff_results,$(1))/6_final.odb signoff/$(1).toml signoff/$(1).limits.toml
endef
$(eval $(call level_handoff_extract,rast_channel))
$(eval $(call level_handoff_extract,aflao_rast))

.PHONY: views
views: rast_channel-abstract aflao_rast-abstract
	mkdir -p $(HANDOFF)
	for level in $(LEVELS); do \
	  results=$$(if [ $$level = rast_channel ]; then echo $(RELEASE_rast_channel); else echo $(RELEASE_aflao_rast); fi); \
	  extraction=$$(if [ $$level = rast_channel ]; then echo $(RELEASE_EXTRACT_rast_channel); else echo $(RELEASE_EXTRACT_aflao_rast); fi); \
	  for view in gds v; do cp $$results/6_final.$$view $(HANDOFF)/$$level.$$view || exit 1; done; \
	  cp $$results/$$level.lef $$results/$${level}_slow.lib $$results/$${level}_typ.lib $$results/$${level}_fast.lib \
	    $$results/$${level}_slow.clock $$results/$${level}_typ.clock $$results/$${level}_fast.clock $(HANDOFF)/ || exit 1; \
	  for corner in $(handoff_corners); do \
	    cp $$extraction/parasitics/$$corner.spef $(HANDOFF)/$${level}_$$corner.spef || exit 1; \
	  done; \
	  mkdir -p $(HANDOFF)/constraints; \
	  cp constraints/$$level.clock.sdc constraints/$$level.ports.sdc $(HANDOFF)/constraints/ || exit 1; \
	  for mode in func bist shift; do cp constraints/$$level.$$mode.sdc $(HANDOFF)/constraints/ || exit 1; done; \
	  PIN_ORDER_LEVEL=$$level PIN_ORDER_DB=$$results/6_final.odb PIN_ORDER_OUT=$(HANDOFF)/$$level.pins \
	    openroad -no_init -no_splash -threads 2 -exit scripts/pin_order.tcl >build/handoff_pins_$$level.log 2>&1 || exit 1; \
	done
	SCAN_REPORTS=$(CURDIR)/build/handoff_scan \
	  SCAN_PARTITION_DB=$(RELEASE_rast_channel)/6_final.odb SCAN_TOP_DB=$(RELEASE_aflao_rast)/6_final.odb \
	  scripts/scan_report.sh >build/handoff_scan.log 2>&1
	python3 scripts/macro_map.py --partition-netlist $(RELEASE_rast_channel)/6_final.v \
	  --top-netlist $(RELEASE_aflao_rast)/6_final.v --scan-reports build/handoff_scan \
	  --out $(HANDOFF)/macro_map.rst
	cmp -s $(HANDOFF)/macro_map.rst doc/macro_map.inc || \
	  echo "views: doc/macro_map.inc differs from the map of this build; copy $(HANDOFF)/macro_map.rst there"
	SPARE_PARTITION_DB=$(RELEASE_rast_channel)/6_final.odb SPARE_TOP_DB=$(RELEASE_aflao_rast)/6_final.odb \
	  SPARE_OUT=$(HANDOFF)/spare_islands.rst openroad -no_init -no_splash -exit scripts/spare_map.tcl
	cmp -s $(HANDOFF)/spare_islands.rst doc/spare_islands.inc || \
	  echo "views: doc/spare_islands.inc differs from the islands of this build; copy $(HANDOFF)/spare_islands.rst there"

# layout pictures of the routed levels, and of the top with the partitions drawn in, committed under runs/pictures
.PHONY: pictures
pictures:
	mkdir -p build/pictures
	for level in $(LEVELS); do \
	  results=$$(if [ $$level = rast_channel ]; then echo $(RELEASE_rast_channel); else echo $(RELEASE_aflao_rast); fi); \
	  PICTURE_DB=$$results/6_final.odb PICTURE_BOXES=build/pictures/$$level.boxes \
	    openroad -no_init -no_splash -exit scripts/layout_boxes.tcl >build/pictures/$$level.log 2>&1 || exit 1; \
	  $${PYTHON_EXE:-python3} scripts/layout_picture.py build/pictures/$$level.boxes runs/pictures/$${level}_routed.png || exit 1; \
	done
	PICTURE_DB=$(RELEASE_aflao_rast)/6_final.odb PICTURE_PARTITION_DB=$(RELEASE_rast_channel)/6_final.odb \
	  PICTURE_BOXES=build/pictures/merged.boxes openroad -no_init -no_splash -exit scripts/layout_boxes.tcl >build/pictures/merged.log 2>&1
	$${PYTHON_EXE:-python3} scripts/layout_picture.py build/pictures/merged.boxes runs/pictures/aflao_rast_merged.png

# full sign-off of both levels and the project's own checks
# The partition's whole run goes to the default folder, where the top's levels check finds
# it. It needs only the partition's layout, so under make -j it runs beside the top's flow.
# Each full run writes its figures to runs/signoff.csv.
SIGNOFF_JOBS ?= 6

.PHONY: signoff-rast_channel
signoff-rast_channel: rast_channel-abstract
	signoff run signoff/rast_channel.toml -j $(SIGNOFF_JOBS) --record

.PHONY: signoff-aflao_rast
signoff-aflao_rast: aflao_rast-abstract signoff-rast_channel
	signoff run signoff/aflao_rast.toml -j $(SIGNOFF_JOBS) --record

# The views are written first, and the project's checks read the netlists and runs of sign-off.
.PHONY: signoff
signoff: views signoff-rast_channel signoff-aflao_rast strict-antenna-rast_channel strict-antenna-aflao_rast
	$(MAKE) --no-print-directory handoff-sdc
	$(MAKE) --no-print-directory checks
	$(MAKE) --no-print-directory boundary-compare
	$(MAKE) --no-print-directory boundary-paths
	$(MAKE) --no-print-directory mode-proofs
	scripts/four_state.sh
	$(MAKE) --no-print-directory netlist-bench
	$(MAKE) --no-print-directory power-breakdown power-corners unit-power

# the kit's antenna deck without credit for diodes joined only through a higher metal, on
# the hand-off GDS of each level (the top's with the partitions merged)
# Each level's run starts once its hand-off exists, so under make -j it goes beside the
# flow and the sign-off runs.
.PHONY: strict-antenna strict-antenna-rast_channel strict-antenna-aflao_rast
strict-antenna: strict-antenna-rast_channel strict-antenna-aflao_rast

strict-antenna-rast_channel: rast_channel-eco2
	scripts/strict_antenna.sh $(RELEASE_rast_channel)/6_final.gds rast_channel build/strict_antenna

strict-antenna-aflao_rast: aflao_rast-eco2
	scripts/strict_antenna.sh $(RELEASE_aflao_rast)/6_final.gds aflao_rast build/strict_antenna

# the kit's extra DRC rules on the released GDS of each level
# The sign-off configurations leave them out (extra_rules = false, with the measured run time
# as the reason), so a copy of each with them turned on is written at run time. DRC_EXTRA_ARGS
# can point the copy at another build's layout, for example -D layout=... for the partition.
DRC_EXTRA_OUT = build/drc_extra
DRC_EXTRA_ARGS ?=
DRC_EXTRA_JOBS ?= 4

.PHONY: drc-extra drc-extra-rast_channel drc-extra-aflao_rast
drc-extra: drc-extra-rast_channel drc-extra-aflao_rast

drc-extra-rast_channel drc-extra-aflao_rast: drc-extra-%:
	mkdir -p $(DRC_EXTRA_OUT)
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$*.toml >$(DRC_EXTRA_OUT)/$*_extra_rules.toml
	grep -q '^extra_rules = true$$' $(DRC_EXTRA_OUT)/$*_extra_rules.toml
	signoff run $(DRC_EXTRA_OUT)/$*_extra_rules.toml $(DRC_EXTRA_ARGS) --only drc -j $(DRC_EXTRA_JOBS) --out build/signoff/$*_extra_rules

# the kit's density deck on the hand-off GDS of each level (scripts/density.sh)
# The block draws no fill: the minimum densities are listed for the chip's fill, and every other
# rule of the deck (maximum densities, LBE, slits) must have no marker. DENSITY_GDS_DIR can point
# at another build's hand-off folder.
DENSITY_OUT = build/density
DENSITY_GDS_DIR ?= $(HANDOFF)

.PHONY: density density-rast_channel density-aflao_rast density-bad-input
density: density-rast_channel density-aflao_rast

density-rast_channel density-aflao_rast: density-%:
	scripts/density.sh $(DENSITY_GDS_DIR)/$*.gds $* $(DENSITY_OUT)

# a cell whose Metal3 covers it must fail on the maximum Metal3 density
density-bad-input:
	mkdir -p $(DENSITY_OUT)/bad
	$(PYTHON_EXE) tests/cases/density_metal_plate/make_plate.py $(DENSITY_OUT)/bad/plate.gds
	@if scripts/density.sh $(DENSITY_OUT)/bad/plate.gds plate $(DENSITY_OUT)/bad >$(DENSITY_OUT)/bad.log 2>&1; then \
	  echo "bad input density_metal_plate: FAIL, the judgement passed"; exit 1; \
	elif reason=$$(grep -m1 'DENSITY FAIL plate markers on M3.k' $(DENSITY_OUT)/bad.log); then \
	  echo "bad input density_metal_plate: failed as expected: $$reason"; \
	else \
	  echo "bad input density_metal_plate: FAIL, the judgement failed for another reason, see $(DENSITY_OUT)/bad.log"; \
	  exit 1; \
	fi

# The mode SDCs place the port budgets at the mean clock arrival through the sign-off
# command's at_mean_arrival, so the hand-off takes each mode's constraints as the sign-off
# run resolved and wrote them (write_sdc, with the reference pin that it chose).
.PHONY: handoff-sdc
handoff-sdc:
	for level in $(LEVELS); do \
	  for mode in func bist shift; do \
	    cp build/signoff/$${level}/timing/$$mode/slow_1p08V_125C/effective.sdc $(HANDOFF)/$$level.$$mode.sdc || exit 1; \
	  done; \
	done

.PHONY: clean
clean:
	rm -rf build/*

# the four-state check must fail on an RTL copy that loses a control register's reset
.PHONY: four-state-bad-input
four-state-bad-input:
	! scripts/four_state.sh --patch tests/cases/four_state_lost_reset.patch

# the floorplan check must fail on a configuration at 60% utilization, on a database with bank 2 turned,
# on one with a spare island removed and on one whose spare flop is taken, the last two on the spare reach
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
	openroad -no_init -exit tests/cases/floorplan_spare_island_removed.tcl
	! CHECK_ODB=$(CURDIR)/build/flow_scratch/spare_island_removed.odb timeout 900 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/rast_channel/config.mk WORK_HOME=$(CURDIR)/build/rast_channel \
	  $(FLOW_ARGUMENTS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_spare_removed
	grep -q '^FAIL  spare reach' build/rast_channel/logs/ihp-sg13g2/rast_channel/base/check_floorplan_spare_removed.log
	openroad -no_init -exit tests/cases/floorplan_spare_flop_taken.tcl
	! CHECK_ODB=$(CURDIR)/build/flow_scratch/spare_flop_taken.odb timeout 900 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/rast_channel/config.mk WORK_HOME=$(CURDIR)/build/rast_channel \
	  $(FLOW_ARGUMENTS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_spare_taken
	grep -q '^FAIL  spare reach' build/rast_channel/logs/ihp-sg13g2/rast_channel/base/check_floorplan_spare_taken.log
