# post-layout checks of both levels
# The inputs default to the released layout (RELEASE_* in flow/flow.mk). Each can be given on the command line,
# for example CHECKS_PARTITION_DB=... for another layout of the partition.

# routed levels
CHECKS_PARTITION_RESULTS ?= $(RELEASE_rast_channel)
CHECKS_TOP_RESULTS ?= $(RELEASE_aflao_rast)
CHECKS_PARTITION_DB ?= $(CHECKS_PARTITION_RESULTS)/6_final.odb
CHECKS_TOP_DB ?= $(CHECKS_TOP_RESULTS)/6_final.odb
CHECKS_PARTITION_NETLIST ?= $(CHECKS_PARTITION_RESULTS)/6_final.v
CHECKS_TOP_NETLIST ?= $(CHECKS_TOP_RESULTS)/6_final.v

# Flat timing reads the sign-off run's exports, because the flow's 6_final.v leaves
# out the antenna diodes that the extracted nets still reach.
CHECKS_SIGNOFF ?= build/signoff
CHECKS_FLAT_PARTITION_NETLIST ?= $(CHECKS_SIGNOFF)/$(RELEASE_SIGNOFF_rast_channel)/layout/final.v
CHECKS_FLAT_PARTITION_PARASITICS ?= $(CHECKS_SIGNOFF)/$(RELEASE_SIGNOFF_rast_channel)/parasitics
CHECKS_FLAT_TOP_NETLIST ?= $(CHECKS_SIGNOFF)/$(RELEASE_SIGNOFF_aflao_rast)/layout/final.v
CHECKS_FLAT_TOP_PARASITICS ?= $(CHECKS_SIGNOFF)/$(RELEASE_SIGNOFF_aflao_rast)/parasitics

# the partition's hand-off views and sign-off's extraction of the same layout
CHECKS_VIEW_DIR ?= $(RELEASE_rast_channel)
CHECKS_VIEW_EXTRACTION ?= $(RELEASE_EXTRACT_rast_channel)

CHECKS_OUT ?= build/checks
CHECKS_BAD_OUT ?= build/checks_bad

flat_inputs = FLAT_TOP_NETLIST=$(CHECKS_FLAT_TOP_NETLIST) FLAT_TOP_PARASITICS=$(CHECKS_FLAT_TOP_PARASITICS) \
  FLAT_PARTITION_NETLIST=$(CHECKS_FLAT_PARTITION_NETLIST) FLAT_PARTITION_PARASITICS=$(CHECKS_FLAT_PARTITION_PARASITICS)

# $(1) check, $(2) command, $(3) sed script that picks the summary out of the check's log
# A check's outcome is its exit status. The log lines only make the summary readable.
check_step = start=$$SECONDS; \
  if ( $(2) ) >$(CHECKS_OUT)/$(1).log 2>&1; then result=PASS; else result=FAIL; failed=$$((failed + 1)); fi; \
  detail=$$(sed -nE $(3) $(CHECKS_OUT)/$(1).log | head -4 | paste -sd ';' | sed 's/;/; /g'); \
  echo "check $(1) $$result $$((SECONDS - start)) s: $${detail:-no summary, see $(CHECKS_OUT)/$(1).log}" \
    | tee -a $(CHECKS_OUT)/summary.txt;

flat_summary = 's/^flat_timing mode=\S+ corner=\S+ (.*)/\1/p'
hold_summary = -e 's/^hold_buffers level=(\S+) .*ratio=(\S+) result=(\S+)/\1 \2 \3/p' -e 's/^hold_buffers: FAIL \((.*)\)/\1/p'
scan_summary = -e 's/^scan_report level=(\S+) chains=(\S+) scan_flops=(\S+) longest=(\S+) shortest=(\S+) failures=(\S+)/\1 chains \2 flops \3 lengths \5..\4 failures \6/p' \
  -e 's/^  (chain .*)/\1/p'
shift_summary = -e 's/^scan_shift: (.*)/\1/p' -e 's/^SHIFT chain .* FAIL.*/&/p' -e 's/^SHIFT RESULT (.*)/\1/p'

hold_class_summary = -e 's/^hold_cells_by_class level=\S+ .*ratio=(\S+) unclassed=(\S+)/\1, unclassed \2/p' -e 's/^hold_cells_by_class: (FAIL.*)/\1/p'
hold_class_command = HOLD_CLASS_OUT=$(CHECKS_OUT)/hold_cells_by_class scripts/hold_cells_by_class.sh $(CHECKS_PARTITION_DB)
hold_command = HOLD_REPORTS=$(CHECKS_OUT)/hold_buffers HOLD_PARTITION_DB=$(CHECKS_PARTITION_DB) \
  HOLD_TOP_DB=$(CHECKS_TOP_DB) scripts/hold_buffers.sh
scan_command = SCAN_REPORTS=$(CHECKS_OUT)/scan_report SCAN_PARTITION_DB=$(CHECKS_PARTITION_DB) \
  SCAN_TOP_DB=$(CHECKS_TOP_DB) scripts/scan_report.sh
shift_command = SCAN_SHIFT_BUILD=$(CHECKS_OUT)/scan_shift SCAN_SHIFT_CHAINS=$(CHECKS_OUT)/scan_report/$(1).chains \
  scripts/scan_shift.sh $(1) $(2)

# outline, utilization, channels, pins and scan, measured on the routed database
floorplan_command = timeout 900 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) $(FLOW_ARGUMENTS) $($(1)_ARGUMENTS) \
  run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_routed CHECK_ODB=$(CURDIR)/$(2)
view_command = VIEW_CORNER=$(1) VIEW_LIBERTY=$(2)/rast_channel_$(1).lib VIEW_SUMMARY=$(CHECKS_VIEW_DIR)/rast_channel_$(1).clock \
  VIEW_NETLIST=$(CHECKS_VIEW_EXTRACTION)/layout/final.v VIEW_SPEF=$(CHECKS_VIEW_EXTRACTION)/parasitics/$(3).spef \
  sta -no_init -no_splash -threads 4 -exit scripts/view_clock.tcl
view_summary = 's/^view_clock corner=\S+ (.*)/\1/p'

floorplan_summary = -e 's/^(FAIL .*)/\1/p' -e 's/^check_floorplan: (.*)/\1/p'

# The checks run one after the other, since each tool takes four threads. A failed
# check does not stop the others.
.PHONY: checks
checks:
	mkdir -p $(CHECKS_OUT)
	: >$(CHECKS_OUT)/summary.txt
	@failed=0; \
	for mode in func bist shift; do \
	  for corner in slow typ fast; do \
	    $(call check_step,flat_timing.$$mode.$$corner,$(flat_inputs) FLAT_REPORTS=$(CHECKS_OUT)/flat_timing \
	      FLAT_CORNERS=$$corner scripts/flat_timing.sh $$mode,$(flat_summary)) \
	  done; \
	done; \
	$(call check_step,view_clock.slow,$(call view_command,slow,$(CHECKS_VIEW_DIR),slow_1p08V_125C),$(view_summary)) \
	$(call check_step,view_clock.typ,$(call view_command,typ,$(CHECKS_VIEW_DIR),typ_1p20V_25C),$(view_summary)) \
	$(call check_step,view_clock.fast,$(call view_command,fast,$(CHECKS_VIEW_DIR),fast_1p32V_m40C),$(view_summary)) \
	$(call check_step,hold_buffers,$(hold_command),$(hold_summary)) \
	$(call check_step,hold_cells_by_class,$(hold_class_command),$(hold_class_summary)) \
	$(call check_step,scan_report,$(scan_command),$(scan_summary)) \
	$(call check_step,scan_shift.rast_channel,$(call shift_command,rast_channel,$(CHECKS_PARTITION_NETLIST)),$(shift_summary)) \
	$(call check_step,scan_shift.aflao_rast,$(call shift_command,aflao_rast,$(CHECKS_TOP_NETLIST) $(CHECKS_PARTITION_NETLIST)),$(shift_summary)) \
	$(call check_step,floorplan.rast_channel,$(call floorplan_command,rast_channel,$(CHECKS_PARTITION_DB)),$(floorplan_summary)) \
	$(call check_step,floorplan.aflao_rast,$(call floorplan_command,aflao_rast,$(CHECKS_TOP_DB)),$(floorplan_summary)) \
	echo "checks: $$failed failed, summary in $(CHECKS_OUT)/summary.txt"; \
	test $$failed -eq 0

# bad inputs
# A case passes only when its check fails and the log names the expected reason, so
# a check that stops for a missing file or a tool error does not count.
# $(1) case, $(2) command, $(3) extended regular expression the log must match
expect_failure = start=$$SECONDS; \
  if ( $(2) ) >$(CHECKS_BAD_OUT)/$(1).log 2>&1; then \
    echo "bad input $(1): FAIL, the check passed"; failed=$$((failed + 1)); \
  elif reason=$$(grep -m1 -E $(3) $(CHECKS_BAD_OUT)/$(1).log); then \
    echo "bad input $(1): failed as expected ($$((SECONDS - start)) s): $$reason"; \
  else \
    echo "bad input $(1): FAIL, the check failed for another reason, see $(CHECKS_BAD_OUT)/$(1).log"; \
    failed=$$((failed + 1)); \
  fi;

cases = tests/cases
flat_case = $(flat_inputs) FLAT_REPORTS=$(CHECKS_BAD_OUT)/$(1) FLAT_CORNERS=slow
tight_reason = 'result=FAIL reason=(.*,)?setup(,|$$)'
unlinked_reason = 'result=FAIL reason=(.*,)?unlinked_instances=[0-9]+(,|$$)'
latency_reason = 'result=FAIL reason=(.*,)?latency,(.*,)?skew(,|$$)'
heavy_reason = '^hold_buffers level=rast_channel .*result=FAIL'
unclassed_reason = '^hold_cells_by_class: FAIL \(1 hold cells without a class'
cut_report_reason = '^  chain 1 broken: '
cut_shift_reason = '^SHIFT chain 1 length 3 FAIL'
view_reason = 'result=FAIL reason=(.*,)?view_min,view_max(,|$$)'
share_reason = 'result=FAIL reason=(.*,)?spine_share(,|$$)'
scan_en_reason = 'result=FAIL reason=(.*,)?scan_en_untimed(,|$$)'
spine_reason = 'spine delay stages changed: clk_spine_delay'

.PHONY: checks-bad-input
checks-bad-input:
	mkdir -p $(CHECKS_BAD_OUT)
	@failed=0; \
	$(call expect_failure,flat_timing_tight,$(call flat_case,flat_timing_tight) \
	  FLAT_CONSTRAINTS=$(cases)/flat_timing_tight scripts/flat_timing.sh func,$(tight_reason)) \
	$(call expect_failure,flat_timing_scan_en_held,$(call flat_case,flat_timing_scan_en_held) \
	  FLAT_CONSTRAINTS=$(cases)/flat_timing_scan_en_held scripts/flat_timing.sh shift,$(scan_en_reason)) \
	$(call expect_failure,flat_timing_unlinked,$(call flat_case,flat_timing_unlinked) \
	  FLAT_PARTITION_NETLIST=$(cases)/flat_timing_unlinked/rast_channel.v scripts/flat_timing.sh func,$(unlinked_reason)) \
	$(call expect_failure,clock_tree_latency,$(call flat_case,clock_tree_latency) \
	  env $$(cat $(cases)/clock_tree_latency/limits.env) scripts/flat_timing.sh func,$(latency_reason)) \
	$(call expect_failure,spine_share,$(call flat_case,spine_share) \
	  env $$(cat $(cases)/spine_share/limits.env) scripts/flat_timing.sh func,$(share_reason)) \
	$(call expect_failure,view_clock_late,python3 $(cases)/view_clock_late/late_view.py \
	  $(CHECKS_VIEW_DIR)/rast_channel_slow.lib $(CHECKS_BAD_OUT)/rast_channel_slow.lib && \
	  $(call view_command,slow,$(CHECKS_BAD_OUT),slow_1p08V_125C),$(view_reason)) \
	$(call expect_failure,hold_buffers_heavy,HOLD_DB=$(cases)/hold_buffers_heavy/rast_channel.v \
	  HOLD_REPORTS=$(CHECKS_BAD_OUT)/hold_buffers_heavy openroad -no_init -no_splash -threads 4 -exit scripts/hold_buffers.tcl,$(heavy_reason)) \
	$(call expect_failure,hold_cells_by_class_unclassed,HOLD_CLASS_DB=$(cases)/hold_cells_by_class_unclassed/rast_channel.v \
	  HOLD_CLASS_OUT=$(CHECKS_BAD_OUT)/hold_cells_by_class_unclassed scripts/hold_cells_by_class.sh,$(unclassed_reason)) \
	$(call expect_failure,scan_chain_cut.report,SCAN_DB=$(cases)/scan_chain_cut/rast_channel.v \
	  SCAN_REPORTS=$(CHECKS_BAD_OUT)/scan_chain_cut openroad -no_init -no_splash -threads 4 -exit scripts/scan_report.tcl,$(cut_report_reason)) \
	$(call expect_failure,scan_chain_cut.shift,SCAN_SHIFT_BUILD=$(CHECKS_BAD_OUT)/scan_shift \
	  SCAN_SHIFT_CHAINS=$(cases)/scan_chain_cut/rast_channel.chains \
	  scripts/scan_shift.sh rast_channel $(cases)/scan_chain_cut/rast_channel.v,$(cut_shift_reason)) \
	$(call expect_failure,spine_stage_resized,SPINE_DB=$(CHECKS_TOP_DB) FLOW_DIR=$(CURDIR)/flow \
	  openroad -no_init -no_splash -threads 2 -exit $(cases)/spine_stage_resized/resize.tcl,$(spine_reason)) \
	echo "checks-bad-input: $$failed cases did not fail as required"; \
	test $$failed -eq 0

# The top's sign-off times the partitions by their views and the flat check by their
# netlists. Their worst slacks through the partition pins are listed side by side, with
# every difference over 50 ps, for the run record.
BOUNDARY_OUT ?= build/boundary

.PHONY: boundary-compare
boundary-compare:
	mkdir -p $(BOUNDARY_OUT)
	for run in func:slow_1p08V_125C func:typ_1p20V_25C func:fast_1p32V_m40C bist:slow_1p08V_125C bist:fast_1p32V_m40C \
	    shift:slow_1p08V_125C shift:fast_1p32V_m40C; do \
	  BOUNDARY_RUN=$(CHECKS_SIGNOFF)/$(RELEASE_SIGNOFF_aflao_rast) BOUNDARY_MODE=$${run%%:*} BOUNDARY_CORNER=$${run##*:} \
	    BOUNDARY_OUT=$(BOUNDARY_OUT)/$${run%%:*}.$${run##*:}.txt \
	    openroad -no_init -no_splash -threads 4 -exit scripts/boundary_signoff.tcl >$(BOUNDARY_OUT)/$${run%%:*}.$${run##*:}.log 2>&1 || \
	    { tail -5 $(BOUNDARY_OUT)/$${run%%:*}.$${run##*:}.log; exit 1; }; \
	done
	python3 scripts/boundary_compare.py --signoff $(BOUNDARY_OUT)/*.txt \
	  --flat $(CHECKS_OUT)/flat_timing/{func,bist,shift}.{slow,fast}/boundary.txt $(CHECKS_OUT)/flat_timing/func.typ/boundary.txt \
	  | tee $(BOUNDARY_OUT)/compare.txt

# the flow's cell Liberty (PDK 0.1.4) against the platform's (0.1.3) and the platform's cell LEF
LIBERTY_COMPARE_OUT ?= build/liberty_compare
pin_removed_reason = '^LIBERTY COMPARE FAIL slow_1p08V_125C: .*pin sg13g2_dfrbp_1/Q_N only in old'
pin_removed_lef = '^difference corner=slow_1p08V_125C lef: LEF pin sg13g2_dfrbp_1/Q_N not in new'

.PHONY: liberty-compare
liberty-compare:
	mkdir -p $(LIBERTY_COMPARE_OUT)
	python3 scripts/liberty_compare.py --out $(LIBERTY_COMPARE_OUT) >$(LIBERTY_COMPARE_OUT)/liberty_compare.log 2>&1; \
	  status=$$?; grep -E '^liberty_compare corner=\S+ revisions|^difference|^LIBERTY COMPARE' $(LIBERTY_COMPARE_OUT)/liberty_compare.log; \
	  exit $$status

# passes only when the comparison fails on the removed pin, both against 0.1.3 and against the LEF
.PHONY: liberty-compare-bad-input
liberty-compare-bad-input:
	mkdir -p $(LIBERTY_COMPARE_OUT)/bad
	python3 tests/cases/liberty_compare_pin_removed/remove_pin.py \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(LIBERTY_COMPARE_OUT)/bad/sg13g2_stdcell_slow_1p08V_125C.lib
	@log=$(LIBERTY_COMPARE_OUT)/bad/liberty_compare.log; \
	if python3 scripts/liberty_compare.py --new $(LIBERTY_COMPARE_OUT)/bad --corner slow_1p08V_125C \
	    --out $(LIBERTY_COMPARE_OUT)/bad/report >$$log 2>&1; then \
	  echo "bad input liberty_compare_pin_removed: FAIL, the check passed"; exit 1; \
	elif reason=$$(grep -m1 -E $(pin_removed_reason) $$log) && grep -q -E $(pin_removed_lef) $$log; then \
	  echo "bad input liberty_compare_pin_removed: failed as expected: $$reason"; \
	else \
	  echo "bad input liberty_compare_pin_removed: FAIL, the check failed for another reason, see $$log"; exit 1; \
	fi

# each path through the partition pins in func and bist, the top's sign-off against the flat check, split
# into its parts (runs/r39_boundary_setup.rst, runs/r41_open_items.rst): hold and setup into the
# partitions, setup out of them, each corner's largest difference judged against the margin on
# partition arcs of the integration notes. bist is signed off at the slow and fast corners only.
.PHONY: boundary-paths
boundary-paths:
	BOUNDARY_PATHS_MODE=func BOUNDARY_PATHS_CHECK=hold scripts/boundary_paths.sh slow typ fast
	BOUNDARY_PATHS_MODE=func BOUNDARY_PATHS_CHECK=setup scripts/boundary_paths.sh slow typ fast
	BOUNDARY_PATHS_MODE=func BOUNDARY_PATHS_CHECK=setup BOUNDARY_PATHS_DIRECTION=out_of scripts/boundary_paths.sh slow typ fast
	BOUNDARY_PATHS_MODE=bist BOUNDARY_PATHS_CHECK=hold scripts/boundary_paths.sh slow fast
	BOUNDARY_PATHS_MODE=bist BOUNDARY_PATHS_CHECK=setup scripts/boundary_paths.sh slow fast
	BOUNDARY_PATHS_MODE=bist BOUNDARY_PATHS_CHECK=setup BOUNDARY_PATHS_DIRECTION=out_of scripts/boundary_paths.sh slow fast

# A data check on a partition pin puts a line into its setup path that the reading does not take apart.
# A margin below the largest difference of the build must fail the judgement (tests/cases/boundary_paths_margin).
.PHONY: boundary-paths-bad-input
boundary-paths-bad-input:
	@if BOUNDARY_PATHS_CHECK=setup BOUNDARY_PATHS_MODE=func BOUNDARY_PATHS_CONSTRAINTS=$(cases)/boundary_paths_data_check \
	    BOUNDARY_PATHS_OUT=build/boundary_paths_bad scripts/boundary_paths.sh slow >build/boundary_paths_bad.log 2>&1; then \
	  echo "bad input boundary_paths_data_check: FAIL, the reading passed"; exit 1; \
	elif reason=$$(grep -m1 'reason=unread_path' build/boundary_paths_bad.log); then \
	  echo "bad input boundary_paths_data_check: failed as expected: $$reason"; \
	else \
	  echo "bad input boundary_paths_data_check: FAIL, the reading failed for another reason, see build/boundary_paths_bad.log"; \
	  exit 1; \
	fi
	@if env BOUNDARY_PATHS_CHECK=hold BOUNDARY_PATHS_MODE=func $$(cat $(cases)/boundary_paths_margin/environment) \
	    BOUNDARY_PATHS_OUT=build/boundary_paths_margin_bad scripts/boundary_paths.sh slow >build/boundary_paths_margin_bad.log 2>&1; then \
	  echo "bad input boundary_paths_margin: FAIL, the reading passed"; exit 1; \
	elif reason=$$(grep -m1 'reason=over_margin' build/boundary_paths_margin_bad.log); then \
	  echo "bad input boundary_paths_margin: failed as expected: $$reason"; \
	else \
	  echo "bad input boundary_paths_margin: FAIL, the reading failed for another reason, see build/boundary_paths_margin_bad.log"; \
	  exit 1; \
	fi
