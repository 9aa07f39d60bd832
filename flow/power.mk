# power breakdown of both levels from their sign-off runs
# POWER_SIGNOFF and POWER_OUT can be given on the command line, for example
# POWER_SIGNOFF=/var/cache/... for sign-off runs kept elsewhere.

POWER_SIGNOFF ?= build/signoff
POWER_OUT ?= build/power
POWER_LEVELS = rast_channel aflao_rast
POWER_LOAD_RATE = $(POWER_OUT)/register_activity/register_activity.tsv

.PHONY: power-breakdown
power-breakdown: $(POWER_LEVELS:%=$(POWER_OUT)/%.rst)

.SECONDARY: $(POWER_LEVELS:%=$(POWER_OUT)/%/sram.tsv)

# load rate of each register group on the RTL workload run
$(POWER_LOAD_RATE): scripts/register_activity.sh designs/aflao_rast.json $(wildcard rtl/*.sv tb/*.sv model/*.sv)
	mkdir -p $(POWER_OUT)
	REGISTER_ACTIVITY_BUILD=$(POWER_OUT)/register_activity scripts/register_activity.sh \
	  >$(POWER_OUT)/register_activity.log 2>&1 || { tail -5 $(POWER_OUT)/register_activity.log; exit 1; }
	tail -1 $(POWER_OUT)/register_activity.log

# clock tree, register and SRAM splits, rerun on each level's sign-off inputs
# sram.tsv is the last file the script writes.
$(POWER_OUT)/%/sram.tsv: scripts/power_breakdown.tcl $(POWER_SIGNOFF)/%/power/instances.tsv
	rm -rf $(POWER_OUT)/$*
	mkdir -p $(POWER_OUT)/$*
	BREAKDOWN_RUN=$(POWER_SIGNOFF)/$* BREAKDOWN_OUT=$(POWER_OUT)/$* \
	  openroad -no_init -no_splash -threads 4 -exit scripts/power_breakdown.tcl \
	  >$(POWER_OUT)/$*.tcl.log 2>&1 || { tail -5 $(POWER_OUT)/$*.tcl.log; exit 1; }
	grep '^power_breakdown' $(POWER_OUT)/$*.tcl.log

$(POWER_OUT)/%.rst: $(POWER_OUT)/%/sram.tsv $(POWER_LOAD_RATE) scripts/power_breakdown.py
	python3 scripts/power_breakdown.py $(POWER_SIGNOFF)/$* $(POWER_OUT)/$* --load-rate $(POWER_LOAD_RATE) >$@.part
	mv $@.part $@

# bad input
# The case passes only when the breakdown fails on the cut line, so a breakdown that
# stops for another reason does not count.
POWER_BAD_CASE = tests/cases/power_breakdown_truncated

.PHONY: power-breakdown-bad-input
power-breakdown-bad-input:
	mkdir -p $(POWER_OUT)
	@if python3 scripts/power_breakdown.py $(POWER_SIGNOFF)/rast_channel $(POWER_OUT)/rast_channel \
	    --instances $(POWER_BAD_CASE)/instances.tsv >$(POWER_OUT)/bad_input.log 2>&1; then \
	  echo "bad input power_breakdown_truncated: FAIL, the breakdown passed"; exit 1; \
	elif reason=$$(grep -m1 'ends inside a line' $(POWER_OUT)/bad_input.log); then \
	  echo "bad input power_breakdown_truncated: failed as expected: $$reason"; \
	else \
	  echo "bad input power_breakdown_truncated: FAIL, the breakdown failed for another reason, see $(POWER_OUT)/bad_input.log"; \
	  exit 1; \
	fi

# the partition's power at each corner on the workload, for the chip's power plan
# The typical figure repeats the sign-off run's, to within the rounding of its sum.
# Sign-off counts each SRAM's enable pins as independent; the shared-enable estimate of
# scripts/power_breakdown.py is repeated with each corner's SRAM liberty, so that a power plan
# can take the larger figure.
POWER_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist

.PHONY: power-corners
power-corners: $(POWER_OUT)/rast_channel/sram.tsv
	mkdir -p $(POWER_OUT)
	: >$(POWER_OUT)/rast_channel_corners.txt
	for corner in slow_1p08V_125C:slow_1p08V_125C typ_1p20V_25C:typ_1p20V_25C fast_1p32V_m40C:fast_1p32V_m55C; do \
	  CORNER_RUN=$(POWER_SIGNOFF)/rast_channel CORNER_NAME=$${corner%%:*} CORNER_SRAM=$${corner##*:} \
	    openroad -no_init -no_splash -threads 2 -exit scripts/corner_power.tcl >$(POWER_OUT)/corner_$${corner%%:*}.log 2>&1; \
	  grep -q '^corner_power corner=' $(POWER_OUT)/corner_$${corner%%:*}.log || { tail -5 $(POWER_OUT)/corner_$${corner%%:*}.log; exit 1; }; \
	  grep '^corner_power corner=' $(POWER_OUT)/corner_$${corner%%:*}.log | tee -a $(POWER_OUT)/rast_channel_corners.txt; \
	  python3 scripts/power_breakdown.py $(POWER_SIGNOFF)/rast_channel $(POWER_OUT)/rast_channel \
	    --sram-liberty $(POWER_SRAM_LIB)_$${corner##*:}.lib --tied-total-only >$(POWER_OUT)/tied_$${corner%%:*}.log 2>&1; \
	  grep -q '^tied_enable ' $(POWER_OUT)/tied_$${corner%%:*}.log || { tail -5 $(POWER_OUT)/tied_$${corner%%:*}.log; exit 1; }; \
	  sed "s/^tied_enable /tied_enable corner=$${corner%%:*} /" $(POWER_OUT)/tied_$${corner%%:*}.log | tee -a $(POWER_OUT)/rast_channel_corners.txt; \
	done

# acq_input by category (registers, clock pins, corridor repeaters, port buffers)
.PHONY: unit-power
unit-power: $(POWER_OUT)/aflao_rast.rst
	UNIT_RUN=$(POWER_SIGNOFF)/aflao_rast UNIT_NAME=u_acq_input UNIT_BREAKDOWN=$(POWER_OUT)/aflao_rast.rst \
	  openroad -no_init -no_splash -threads 4 -exit scripts/unit_power.tcl >$(POWER_OUT)/unit_acq_input.txt 2>&1 || \
	  { tail -5 $(POWER_OUT)/unit_acq_input.txt; exit 1; }
	grep '^unit_power' $(POWER_OUT)/unit_acq_input.txt

# The report's unit total is cut to its registers column, so the categories no longer add up.
UNIT_BAD_CASE = tests/cases/unit_power_registers_only

.PHONY: unit-power-bad-input
unit-power-bad-input: $(POWER_OUT)/aflao_rast.rst
	mkdir -p $(POWER_OUT)/unit_bad
	python3 $(UNIT_BAD_CASE)/registers_only.py $(POWER_OUT)/aflao_rast.rst $(POWER_OUT)/unit_bad/aflao_rast.rst u_acq_input
	@if UNIT_RUN=$(POWER_SIGNOFF)/aflao_rast UNIT_NAME=u_acq_input UNIT_BREAKDOWN=$(POWER_OUT)/unit_bad/aflao_rast.rst \
	    openroad -no_init -no_splash -threads 4 -exit scripts/unit_power.tcl >$(POWER_OUT)/unit_bad.log 2>&1; then \
	  echo "bad input unit_power_registers_only: FAIL, the script passed"; exit 1; \
	elif reason=$$(grep -m1 'unit_power: FAIL the categories' $(POWER_OUT)/unit_bad.log); then \
	  echo "bad input unit_power_registers_only: failed as expected: $$reason"; \
	else \
	  echo "bad input unit_power_registers_only: FAIL, the script failed for another reason, see $(POWER_OUT)/unit_bad.log"; \
	  exit 1; \
	fi
