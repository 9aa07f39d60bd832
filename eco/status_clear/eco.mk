# Release 1.1: the status_clear ECO on the top's routed release 1.0 hand-off
#   make status_clear-source    the patched copy of the RTL, testbench and model
#   make status_clear-layout    the patched RTL's synthesis and the ECO's layout
#   make signoff-status_clear   sign-off of the ECO, its project checks and netlist bench
#   make views-status_clear     the 1.1 hand-off views
# Release 1.0 is built from the files outside eco/ as they are. Each step reruns only when
# the content of its inputs changes.

STATUS_CLEAR = build/eco/status_clear
STATUS_CLEAR_SOURCE = $(STATUS_CLEAR)/source
STATUS_CLEAR_RESULTS = build/aflao_rast/results/ihp-sg13g2/aflao_rast/status_clear
STATUS_CLEAR_START = $(call handoff_results,aflao_rast)
STATUS_CLEAR_SIGNOFF = build/signoff/aflao_rast_status_clear
STATUS_CLEAR_HANDOFF = build/handoff_status_clear
status_clear_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/status_clear/aflao_rast.json"))["files"]))')

# bench runs on the routed netlists: the 1.0 ones and the status tests of the patch
STATUS_CLEAR_NETLIST_TESTS = bist workload status_clear

# patched copy
# The sources are copied and patched in a scratch folder, and only files whose content
# changed are written into the copy, so that runs reading the copy see stable files.
.PHONY: status_clear-source
status_clear-source:
	rm -rf $(STATUS_CLEAR)/scratch
	mkdir -p $(STATUS_CLEAR)/scratch/tests $(STATUS_CLEAR_SOURCE)
	cp -r rtl tb model designs scripts $(STATUS_CLEAR)/scratch/
	cp -r tests/four_state $(STATUS_CLEAR)/scratch/tests/
	for patch in eco/status_clear/*.patch; do \
	  patch -s --no-backup-if-mismatch -d $(STATUS_CLEAR)/scratch -p1 <$$patch || exit 1; \
	done
	cd $(STATUS_CLEAR)/scratch && find . -type f | sort | while read -r file; do \
	  cmp -s "$$file" "../source/$$file" || { mkdir -p "../source/$${file%/*}" && cp "$$file" "../source/$$file"; } || exit 1; \
	done
	rm -rf $(STATUS_CLEAR)/scratch

# synthesis of the patched RTL, against the partition's hand-off views as in release 1.0
.PHONY: status_clear-synth
status_clear-synth: status_clear-source rast_channel-abstract
	flow/stamp.sh status_clear_synth $(STATUS_CLEAR_RESULTS)/1_2_yosys.v \
	  "make --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/eco/status_clear/config.mk \
	    WORK_HOME=$(CURDIR)/build/aflao_rast $(FLOW_ARGUMENTS) $(aflao_rast_ARGUMENTS) FLOW_VARIANT=status_clear \
	    STATUS_CLEAR_SOURCE=$(CURDIR)/$(STATUS_CLEAR_SOURCE) do-yosys-canonicalize do-yosys" \
	  $(status_clear_rtl) eco/status_clear/config.mk $(call settings,aflao_rast) $(RAST_ABSTRACT)

# the ECO on the routed hand-off database, then the flow's report and GDS stages
.PHONY: status_clear-layout
status_clear-layout: aflao_rast-$(aflao_rast_HANDOFF) status_clear-synth
	mkdir -p $(STATUS_CLEAR_RESULTS)
	for suffix in odb sdc; do \
	  cmp -s $(STATUS_CLEAR_START)/6_final.$$suffix $(STATUS_CLEAR_RESULTS)/6_0_routed.$$suffix || \
	    cp $(STATUS_CLEAR_START)/6_final.$$suffix $(STATUS_CLEAR_RESULTS)/6_0_routed.$$suffix || exit 1; \
	done
	cmp -s $(STATUS_CLEAR_START)/6_final.sdc $(STATUS_CLEAR_RESULTS)/5_route.sdc || \
	  cp $(STATUS_CLEAR_START)/6_final.sdc $(STATUS_CLEAR_RESULTS)/5_route.sdc
	$(FLOW_RUN) aflao_rast status_clear $(STATUS_CLEAR_RESULTS)/6_final.gds "run do-6_final.sdc do-6_report do-gds" \
	  "$(strip $(FLOW_ARGUMENTS) $(aflao_rast_ARGUMENTS)) FLOW_VARIANT=status_clear \
	    RUN_SCRIPT=$(CURDIR)/eco/status_clear/eco.tcl RUN_LOG_NAME_STEM=6_0_eco" \
	  $(STATUS_CLEAR_RESULTS)/6_0_routed.odb $(call backend_settings,aflao_rast) eco/status_clear/eco.tcl \
	  $(RAST_ABSTRACT) $(RAST_ABSTRACT_DIR)/6_final.gds

# sign-off, then the project's checks on the ECO top with the partition's hand-off
.PHONY: signoff-status_clear
signoff-status_clear: status_clear-layout signoff-rast_channel
	signoff run signoff/aflao_rast_status_clear.toml -j $(SIGNOFF_JOBS) --record
	$(MAKE) --no-print-directory checks-status_clear

.PHONY: checks-status_clear
checks-status_clear: status_clear-source
	$(MAKE) --no-print-directory checks CHECKS_TOP_RESULTS=$(STATUS_CLEAR_RESULTS) \
	  CHECKS_FLAT_TOP_NETLIST=$(STATUS_CLEAR_SIGNOFF)/layout/final.v \
	  CHECKS_FLAT_TOP_PARASITICS=$(STATUS_CLEAR_SIGNOFF)/parasitics CHECKS_OUT=build/checks_status_clear
	$(STATUS_CLEAR_SOURCE)/scripts/four_state.sh
	NETLIST_BENCH_TOP=$(CURDIR)/$(STATUS_CLEAR_RESULTS)/6_final.v \
	  NETLIST_BENCH_CHANNEL=$(CURDIR)/$(call handoff_results,rast_channel)/6_final.v \
	  NETLIST_BENCH_BUILD=$(CURDIR)/build/netlist_bench/status_clear \
	  $(STATUS_CLEAR_SOURCE)/scripts/netlist_bench.sh $(STATUS_CLEAR_NETLIST_TESTS)

# the ECO's bench in continuous integration
.PHONY: ci-status_clear
ci-status_clear: status_clear-source
	signoff run signoff/aflao_rast_status_clear.toml --only lock,design,bench -j $(JOBS) --out build/ci/signoff_status_clear

# hand-off views of release 1.1
# The partition's views are those of release 1.0. The resolved SDC of each mode comes
# from the ECO's sign-off run (handoff-sdc-status_clear).
.PHONY: status_clear-extract
status_clear-extract: status_clear-layout
	flow/stamp.sh status_clear_extract build/signoff/aflao_rast_status_clear_extract/parasitics/fast_1p32V_m40C.spef \
	  "signoff run signoff/aflao_rast_status_clear.toml --only parasitics -j $(FLOW_CORES) --out build/signoff/aflao_rast_status_clear_extract" \
	  $(STATUS_CLEAR_RESULTS)/6_final.odb signoff/aflao_rast_status_clear.toml signoff/aflao_rast.limits.toml

.PHONY: views-status_clear
views-status_clear: status_clear-extract
	mkdir -p $(STATUS_CLEAR_HANDOFF)/constraints
	cp $(STATUS_CLEAR_RESULTS)/6_final.gds $(STATUS_CLEAR_HANDOFF)/aflao_rast.gds
	cp $(STATUS_CLEAR_RESULTS)/6_final.v $(STATUS_CLEAR_HANDOFF)/aflao_rast.v
	for corner in $(handoff_corners); do \
	  cp build/signoff/aflao_rast_status_clear_extract/parasitics/$$corner.spef $(STATUS_CLEAR_HANDOFF)/aflao_rast_$$corner.spef || exit 1; \
	done
	cp constraints/aflao_rast.clock.sdc constraints/aflao_rast.ports.sdc $(STATUS_CLEAR_HANDOFF)/constraints/
	for mode in func bist shift; do cp constraints/aflao_rast.$$mode.sdc $(STATUS_CLEAR_HANDOFF)/constraints/ || exit 1; done
	PIN_ORDER_LEVEL=aflao_rast PIN_ORDER_DB=$(STATUS_CLEAR_RESULTS)/6_final.odb PIN_ORDER_OUT=$(STATUS_CLEAR_HANDOFF)/aflao_rast.pins \
	  openroad -no_init -no_splash -threads 2 -exit scripts/pin_order.tcl >build/handoff_pins_status_clear.log 2>&1
	SCAN_REPORTS=$(CURDIR)/build/handoff_scan_status_clear \
	  SCAN_PARTITION_DB=$(call handoff_results,rast_channel)/6_final.odb SCAN_TOP_DB=$(STATUS_CLEAR_RESULTS)/6_final.odb \
	  scripts/scan_report.sh >build/handoff_scan_status_clear.log 2>&1
	python3 scripts/macro_map.py --partition-netlist $(call handoff_results,rast_channel)/6_final.v \
	  --top-netlist $(STATUS_CLEAR_RESULTS)/6_final.v --scan-reports build/handoff_scan_status_clear \
	  --out $(STATUS_CLEAR_HANDOFF)/macro_map.rst
	cmp -s <(sed 1,3d $(STATUS_CLEAR_HANDOFF)/macro_map.rst) <(sed 1,3d doc/macro_map.inc) || \
	  echo "views-status_clear: below its header, the macro map of the ECO differs from doc/macro_map.inc"

.PHONY: handoff-sdc-status_clear
handoff-sdc-status_clear:
	for mode in func bist shift; do \
	  cp $(STATUS_CLEAR_SIGNOFF)/timing/$$mode/slow_1p08V_125C/effective.sdc $(STATUS_CLEAR_HANDOFF)/aflao_rast.$$mode.sdc || exit 1; \
	done
