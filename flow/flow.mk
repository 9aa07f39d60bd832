# Stage targets for both levels, run from the project's root:
#   make rast_channel-place    aflao_rast-place    check-floorplan-rast_channel
# Each stage reruns only when the content of its inputs changes (flow/stage.sh).
# Runs are repeatable for a fixed thread count, so FLOW_CORES is part of each stamp.

FLOW_CORES ?= 8
FLOW_RUN = flow/stage.sh
FLOW_ARGUMENTS = NUM_CORES=$(FLOW_CORES)
FLOW_RESULTS = build/$(1)/results/ihp-sg13g2/$(1)/base

rtl_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
settings = flow/common/liberty.mk flow/$(1)/config.mk constraints/grade.sdc $(wildcard flow/$(1)/*.py constraints/$(1).*.sdc)
backend_settings = $(call settings,$(1)) $(wildcard flow/$(1)/backend.mk flow/$(1)/*.sdc)
hooks = $(wildcard $(foreach name,$(2),flow/common/$(name).tcl flow/$(1)/$(name).tcl))
floorplan_hooks = outline macros keepouts tapcell scan_replace pdn make_tracks fastroute
place_hooks = scan_stitch pins spare_cells spare_mix
cts_hooks = clock_trunk post_cts clock_fanout delay_cells
route_hooks = global_route post_global_route delay_cells

# the routed variant of each level that is handed off
rast_channel_HANDOFF = eco2
aflao_rast_HANDOFF = eco2

# the released layout of each level, its sign-off run and sign-off's extraction of it, read
# by the views, the project's checks and the pictures
RELEASE_rast_channel = build/rast_channel/results/ihp-sg13g2/rast_channel/$(rast_channel_HANDOFF)
RELEASE_aflao_rast = build/aflao_rast/results/ihp-sg13g2/aflao_rast/$(aflao_rast_HANDOFF)
RELEASE_SIGNOFF_rast_channel = rast_channel
RELEASE_SIGNOFF_aflao_rast = aflao_rast
RELEASE_EXTRACT_rast_channel = build/signoff/rast_channel_extract_handoff
RELEASE_EXTRACT_aflao_rast = build/signoff/aflao_rast_extract_handoff

# Abstract of the partition read by the top. ABSTRACT_SOURCE names the stage it is
# written from: 6_final for the hand-off, taken from the ECO variant, or 3_place or
# 4_cts of the base variant for a trial of the top.
RAST_ABSTRACT_SOURCE ?= 6_final
RAST_ABSTRACT_VARIANT = $(if $(filter 6_final,$(RAST_ABSTRACT_SOURCE)),$(rast_channel_HANDOFF),base)
RAST_ABSTRACT_STAGE = $(patsubst 3_place,place,$(patsubst 4_cts,cts,$(patsubst 6_final,$(rast_channel_HANDOFF),$(RAST_ABSTRACT_SOURCE))))
RAST_ABSTRACT_DIR = build/rast_channel/results/ihp-sg13g2/rast_channel/$(RAST_ABSTRACT_VARIANT)
RAST_ABSTRACT = $(addprefix $(RAST_ABSTRACT_DIR)/,rast_channel.lef rast_channel_slow.lib rast_channel_fast.lib)

# per-level make arguments: the top reads the partition's views from the abstract's folder
rast_channel_ARGUMENTS =
aflao_rast_ARGUMENTS = PARTITION_DIR=$(CURDIR)/$(RAST_ABSTRACT_DIR)

# the top's tree stage balances the spine to the partition's mean sink arrival
aflao_rast_CTS_INPUTS = $(if $(filter 6_final,$(RAST_ABSTRACT_SOURCE)),$(addprefix $(RAST_ABSTRACT_DIR)/,rast_channel_slow.clock rast_channel_fast.clock))

# the partition's GDS is merged into the top's at the finish stage
aflao_rast_FINISH_INPUTS = $(RAST_ABSTRACT_DIR)/6_final.gds

# $(1) level, $(2) stage, $(3) ORFS targets, $(4) inputs, $(5) prerequisite targets,
# $(6) the stage's database
define flow_stage
.PHONY: $(1)-$(2)
$(1)-$(2): $(5)
	$(FLOW_RUN) $(1) $(2) $(call FLOW_RESULTS,$(1))/$(6) "$(3)" "$(strip $(FLOW_ARGUMENTS) $($(1)_ARGUMENTS))" $(4)
endef

# $(1) level, $(2) blocks' views, $(3) targets that make them
define flow_level
$(eval $(call flow_stage,$(1),synth,do-yosys-canonicalize do-yosys do-1_synth,\
  $(call rtl_files,$(1)) $(call settings,$(1)) $(2),$(3),1_synth.odb))
$(eval $(call flow_stage,$(1),floorplan,do-floorplan,\
  $(call FLOW_RESULTS,$(1))/1_synth.odb $(call settings,$(1)) $(call hooks,$(1),$(floorplan_hooks)),$(1)-synth,2_floorplan.odb))
$(eval $(call flow_stage,$(1),place,do-place,\
  $(call FLOW_RESULTS,$(1))/2_floorplan.odb $(call settings,$(1)) $(call hooks,$(1),$(place_hooks)),$(1)-floorplan,3_place.odb))
$(eval $(call flow_stage,$(1),cts,do-cts,\
  $(call FLOW_RESULTS,$(1))/3_place.odb $(call backend_settings,$(1)) $(call hooks,$(1),$(cts_hooks)) $($(1)_CTS_INPUTS),$(1)-place,4_cts.odb))
$(eval $(call flow_stage,$(1),route,do-route,\
  $(call FLOW_RESULTS,$(1))/4_cts.odb $(call backend_settings,$(1)) $(call hooks,$(1),$(route_hooks)),$(1)-cts,5_route.odb))
$(eval $(call flow_stage,$(1),finish,do-finish do-gds,\
  $(call FLOW_RESULTS,$(1))/5_route.odb $(call backend_settings,$(1)) $($(1)_FINISH_INPUTS),$(1)-route,6_final.gds))

.PHONY: check-floorplan-$(1)
check-floorplan-$(1): $(1)-place
	timeout 900 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) $(FLOW_ARGUMENTS) \
	  run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan
endef

$(eval $(call flow_level,rast_channel,,))
$(eval $(call flow_level,aflao_rast,$(RAST_ABSTRACT),rast_channel-abstract))

# abstracts
# Each corner's Liberty is written in a session of its own: with several loaded, the
# fast view would get the slow corner's clock-to-output and hide hold misses at the top.
# A view of the routed hand-off reads sign-off's extraction of that layout.
# $(1) level, $(2) variant, $(3) source stage, $(4) prerequisite target
define level_abstract
.PHONY: $(1)-abstract
$(1)-abstract: $(4)
	for corner in slow typ fast; do \
	  case $$$$corner in slow) full=slow_1p08V_125C ;; typ) full=typ_1p20V_25C ;; fast) full=fast_1p32V_m40C ;; esac; \
	  spef=$(if $(filter 6_final,$(3)),build/signoff/$(1)_extract_handoff/parasitics/$$$$full.spef); \
	  $(FLOW_RUN) $(1) abstract_$$$$corner \
	    build/$(1)/results/ihp-sg13g2/$(1)/$(2)/$(1)_$$$$corner.lib run \
	    "$(strip $(FLOW_ARGUMENTS) $($(1)_ARGUMENTS)) FLOW_VARIANT=$(2) CORNERS=$$$$corner ABSTRACT_SOURCE=$(3) \
	      RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$$$corner \
	      ABSTRACT_SPEF=$$$${spef:+$(CURDIR)/$$$$spef}" \
	    build/$(1)/results/ihp-sg13g2/$(1)/$(2)/$(3).odb $$$$spef \
	    flow/$(1)/config.mk flow/$(1)/backend.mk flow/common/abstract.tcl flow/common/clock_sinks.tcl || exit 1; \
	done
endef

# the partition's abstract for the top: the hand-off after its extraction, or a stage
# of the base variant for a trial of the top
RAST_ABSTRACT_PREREQUISITE = $(if $(filter 6_final,$(RAST_ABSTRACT_SOURCE)),rast_channel-extract_handoff,rast_channel-$(RAST_ABSTRACT_STAGE))
$(eval $(call level_abstract,rast_channel,$(RAST_ABSTRACT_VARIANT),$(RAST_ABSTRACT_SOURCE),$(RAST_ABSTRACT_PREREQUISITE)))
$(eval $(call level_abstract,aflao_rast,$(aflao_rast_HANDOFF),6_final,aflao_rast-extract_handoff))

# ECO on the routed levels
# Sign-off's own extraction of the base layout is read by the ECO, so that it repairs the
# slack that sign-off reports. The repair is written as the variant eco, so the base
# results stay as they are. $(1) level
define level_eco
.PHONY: $(1)-$(4)
$(1)-$(4): $(5)
	flow/stamp.sh $(1)_$(4) build/signoff/$(1)_$(4)/parasitics/fast_1p32V_m40C.spef \
	  "signoff run signoff/$(1).toml -D $($(1)_LAYOUT_VAR)=build/$(1)/results/ihp-sg13g2/$(1)/$(2) --only parasitics -j $(FLOW_CORES) --out build/signoff/$(1)_$(4)" \
	  build/$(1)/results/ihp-sg13g2/$(1)/$(2)/6_final.odb signoff/$(1).toml signoff/$(1).limits.toml

.PHONY: $(1)-$(3)
$(1)-$(3): $(1)-$(4)
	mkdir -p build/$(1)/results/ihp-sg13g2/$(1)/$(3)
	for suffix in odb sdc; do \
	  cmp -s build/$(1)/results/ihp-sg13g2/$(1)/$(2)/6_final.$$$$suffix build/$(1)/results/ihp-sg13g2/$(1)/$(3)/6_0_routed.$$$$suffix || \
	    cp build/$(1)/results/ihp-sg13g2/$(1)/$(2)/6_final.$$$$suffix build/$(1)/results/ihp-sg13g2/$(1)/$(3)/6_0_routed.$$$$suffix || exit 1; \
	done
	cmp -s build/$(1)/results/ihp-sg13g2/$(1)/$(2)/6_final.sdc build/$(1)/results/ihp-sg13g2/$(1)/$(3)/5_route.sdc || \
	  cp build/$(1)/results/ihp-sg13g2/$(1)/$(2)/6_final.sdc build/$(1)/results/ihp-sg13g2/$(1)/$(3)/5_route.sdc
	$(FLOW_RUN) $(1) $(3) build/$(1)/results/ihp-sg13g2/$(1)/$(3)/6_final.gds "run do-6_final.sdc do-6_report do-gds" \
	  "$(strip $(FLOW_ARGUMENTS) $($(1)_ARGUMENTS) $($(1)_ECO_ARGUMENTS)) FLOW_VARIANT=$(3) RUN_SCRIPT=$(CURDIR)/$($(1)_ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco \
	    ECO_SPEF_SLOW=$(CURDIR)/build/signoff/$(1)_$(4)/parasitics/slow_1p08V_125C.spef \
	    ECO_SPEF_FAST=$(CURDIR)/build/signoff/$(1)_$(4)/parasitics/fast_1p32V_m40C.spef" \
	  build/$(1)/results/ihp-sg13g2/$(1)/$(3)/6_0_routed.odb \
	  build/signoff/$(1)_$(4)/parasitics/slow_1p08V_125C.spef build/signoff/$(1)_$(4)/parasitics/fast_1p32V_m40C.spef \
	  $(call backend_settings,$(1)) flow/common/eco.tcl flow/common/spine_stages.tcl flow/common/clock_fanout.tcl flow/common/delay_cells.tcl flow/common/antenna_margin.tcl \
	  $($(1)_ECO_INPUTS)
endef

# the script of each level's ECO round
rast_channel_ECO_SCRIPT = flow/common/eco.tcl
aflao_rast_ECO_SCRIPT = flow/common/eco.tcl

# the configuration's variable that names the layout's folder
rast_channel_LAYOUT_VAR = layout
aflao_rast_LAYOUT_VAR = top
# the top is timed against the partition's views and merged with its GDS
aflao_rast_ECO_INPUTS = $(RAST_ABSTRACT) $(RAST_ABSTRACT_DIR)/6_final.gds
# trunk nets are routed again in full (flow/common/eco.tcl)
aflao_rast_ECO_ARGUMENTS = ECO_REROUTE_RULED_NETS=1 ECO_FRESH_GLOBAL_ROUTE=1

# $(1) level, $(2) variant repaired, $(3) variant written, $(4) extraction, $(5) its prerequisite
# Each level takes a second round, against the extraction of the first: in the partition,
# delay cells that the first round added on long port wires cost setup that only the new
# extraction showed, and at the top the first round's own repairs were judged on estimated
# wires only.
$(eval $(call level_eco,rast_channel,base,eco,extract,rast_channel-finish))
$(eval $(call level_eco,rast_channel,eco,eco2,extract_eco,rast_channel-eco))
$(eval $(call level_eco,aflao_rast,base,eco,extract,aflao_rast-finish))
$(eval $(call level_eco,aflao_rast,eco,eco2,extract_eco,aflao_rast-eco))

.PHONY: flow-place
flow-place: rast_channel-place aflao_rast-place
