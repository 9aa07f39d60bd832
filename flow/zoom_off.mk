# Release 1.4: CONTROL zoom_off, a metal-only ECO on the routed release 1.3 levels
# The partition's hand-off (eco2) takes the change in spare cells and metal alone, as the
# variant zoom_off. The top's own layout stays that of release 1.3, and its variant
# zoom_off merges the changed partition into its GDS. The RTL, model and bench of the
# release are release 1.3's with the patches of eco/zoom_off applied to a copy.
ZOOM_OFF_SOURCES = build/zoom_off/src
ZOOM_OFF_PARTITION = build/rast_channel/results/ihp-sg13g2/rast_channel/zoom_off
ZOOM_OFF_TOP = build/aflao_rast/results/ihp-sg13g2/aflao_rast/zoom_off
partition_handoff_13 = build/rast_channel/results/ihp-sg13g2/rast_channel/eco2
top_handoff_13 = build/aflao_rast/results/ihp-sg13g2/aflao_rast/eco2
zoom_off_flow = make --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/build/$(1) $(FLOW_ARGUMENTS) FLOW_VARIANT=zoom_off
zoom_off_log = build/$(1)/logs/ihp-sg13g2/$(1)/zoom_off/$(2).log

# the released layout of each level, its sign-off run and extraction, read by the views,
# the project's checks and the pictures
RELEASE_rast_channel = $(ZOOM_OFF_PARTITION)
RELEASE_aflao_rast = $(ZOOM_OFF_TOP)
RELEASE_SIGNOFF_rast_channel = rast_channel_zoom_off
RELEASE_SIGNOFF_aflao_rast = aflao_rast_zoom_off
RELEASE_EXTRACT_rast_channel = build/signoff/rast_channel_zoom_off_extract
RELEASE_EXTRACT_aflao_rast = build/signoff/aflao_rast_extract_handoff

# the patched bench's tests of the bit, also run on the routed netlists
ZOOM_OFF_TESTS = zoom_off_sustained zoom_off_commit zoom_off_reset zoom_off_control

# patched sources
.PHONY: zoom_off-sources
zoom_off-sources:
	flow/stamp.sh zoom_off_sources $(ZOOM_OFF_SOURCES)/rtl/rast_channel.sv "eco/zoom_off/apply.sh $(ZOOM_OFF_SOURCES)" \
	  eco/zoom_off/apply.sh eco/zoom_off/rtl.patch eco/zoom_off/model.patch eco/zoom_off/tb.patch \
	  $(wildcard rtl/*.sv model/*.sv tb/*.sv)

# the patched RTL synthesized as the flow does, for sign-off's equivalence check
.PHONY: rast_channel-zoom_off_synth
rast_channel-zoom_off_synth: zoom_off-sources
	flow/stamp.sh rast_channel_zoom_off_synth build/rast_channel/results/ihp-sg13g2/rast_channel/zoom_off_synth/1_2_yosys.v \
	  "make --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/rast_channel/config.mk \
	    WORK_HOME=$(CURDIR)/build/rast_channel $(FLOW_ARGUMENTS) FLOW_VARIANT=zoom_off_synth \
	    VERILOG_FILES='$(abspath $(call rtl_files,rast_channel_zoom_off))' do-yosys-canonicalize do-yosys" \
	  $(call rtl_files,rast_channel_zoom_off) $(call settings,rast_channel)

# scratch route of the changed nets, with every other net held
# A violation against a held net can only be cleared by routing that net too, so each
# attempt releases the held nets of the last one's violations, three attempts at most.
ZOOM_OFF_OBJECTS = build/rast_channel/objects/ihp-sg13g2/rast_channel/zoom_off

.PHONY: rast_channel-zoom_off_route
rast_channel-zoom_off_route: rast_channel-eco2
	flow/stamp.sh rast_channel_zoom_off_route $(ZOOM_OFF_OBJECTS)/routed.def \
	  "mkdir -p $(ZOOM_OFF_OBJECTS) && rm -f $(ZOOM_OFF_OBJECTS)/released.txt $(call zoom_off_log,rast_channel,6_0_zoom_off_route_*) && \
	   for attempt in 1 2 3; do \
	     $(call zoom_off_flow,rast_channel) run RUN_SCRIPT=$(CURDIR)/flow/rast_channel/zoom_off_route.tcl \
	       RUN_LOG_NAME_STEM=6_0_zoom_off_route_\$$attempt ZOOM_OFF_START=$(CURDIR)/$(partition_handoff_13); \
	     grep -q 'nets routed and spliced' $(call zoom_off_log,rast_channel,6_0_zoom_off_route_\$$attempt) && break; \
	   done" \
	  $(partition_handoff_13)/6_final.def flow/rast_channel/zoom_off_route.tcl flow/rast_channel/zoom_off.tcl \
	  flow/common/metal_eco.tcl $(call backend_settings,rast_channel)

# The edited database stands in for the fill stage, and the flow's own targets write the
# final report, netlist and GDS. The flow's run target hides a failed script behind tee, so
# the script's last line is looked for.
.PHONY: rast_channel-zoom_off
rast_channel-zoom_off: rast_channel-zoom_off_route
	mkdir -p $(ZOOM_OFF_PARTITION)
	cmp -s $(partition_handoff_13)/6_final.sdc $(ZOOM_OFF_PARTITION)/5_route.sdc || \
	  cp $(partition_handoff_13)/6_final.sdc $(ZOOM_OFF_PARTITION)/5_route.sdc
	flow/stamp.sh rast_channel_zoom_off $(ZOOM_OFF_PARTITION)/6_final.gds \
	  "$(call zoom_off_flow,rast_channel) run RUN_SCRIPT=$(CURDIR)/flow/rast_channel/zoom_off_database.tcl \
	    RUN_LOG_NAME_STEM=6_0_zoom_off_database ZOOM_OFF_START=$(CURDIR)/$(partition_handoff_13) && \
	   grep -q '^zoom_off: database written' $(call zoom_off_log,rast_channel,6_0_zoom_off_database) && \
	   $(call zoom_off_flow,rast_channel) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds" \
	  $(partition_handoff_13)/6_final.odb $(partition_handoff_13)/6_final.sdc \
	  build/rast_channel/objects/ihp-sg13g2/rast_channel/zoom_off/routed.def \
	  flow/rast_channel/zoom_off_database.tcl flow/rast_channel/zoom_off.tcl flow/common/metal_eco.tcl \
	  $(call backend_settings,rast_channel)

# sign-off's extraction of the changed partition, read by its views
.PHONY: rast_channel-zoom_off_extract
rast_channel-zoom_off_extract: rast_channel-zoom_off
	flow/stamp.sh rast_channel_zoom_off_extract build/signoff/rast_channel_zoom_off_extract/parasitics/fast_1p32V_m40C.spef \
	  "signoff run signoff/rast_channel_zoom_off.toml --only parasitics -j $(FLOW_CORES) --out build/signoff/rast_channel_zoom_off_extract" \
	  $(ZOOM_OFF_PARTITION)/6_final.odb signoff/rast_channel_zoom_off.toml signoff/rast_channel.limits.toml

# views of the changed partition, one corner a session
zoom_off_corner = $$(case $$corner in slow) echo slow_1p08V_125C ;; typ) echo typ_1p20V_25C ;; fast) echo fast_1p32V_m40C ;; esac)

.PHONY: rast_channel-zoom_off_abstract
rast_channel-zoom_off_abstract: rast_channel-zoom_off_extract
	for corner in slow typ fast; do \
	  spef=build/signoff/rast_channel_zoom_off_extract/parasitics/$(zoom_off_corner).spef; \
	  $(FLOW_RUN) rast_channel zoom_off_abstract_$$corner $(ZOOM_OFF_PARTITION)/rast_channel_$$corner.lib run \
	    "$(FLOW_ARGUMENTS) FLOW_VARIANT=zoom_off CORNERS=$$corner ABSTRACT_SOURCE=6_final \
	      RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner ABSTRACT_SPEF=$(CURDIR)/$$spef" \
	    $(ZOOM_OFF_PARTITION)/6_final.odb $$spef flow/rast_channel/config.mk flow/rast_channel/backend.mk \
	    flow/common/abstract.tcl flow/common/clock_sinks.tcl || exit 1; \
	done

# The top keeps its release 1.3 hand-off, copied, and only its GDS is merged again with the
# changed partition.
.PHONY: aflao_rast-zoom_off
aflao_rast-zoom_off: aflao_rast-eco2 rast_channel-zoom_off_abstract
	mkdir -p $(ZOOM_OFF_TOP)
	for suffix in odb def v sdc spef; do \
	  cmp -s $(top_handoff_13)/6_final.$$suffix $(ZOOM_OFF_TOP)/6_final.$$suffix || \
	    cp $(top_handoff_13)/6_final.$$suffix $(ZOOM_OFF_TOP)/6_final.$$suffix || exit 1; \
	done
	flow/stamp.sh aflao_rast_zoom_off $(ZOOM_OFF_TOP)/6_final.gds \
	  "rm -f $(ZOOM_OFF_TOP)/6_final.gds $(ZOOM_OFF_TOP)/6_1_merged.gds && \
	   mkdir -p $(subst results,logs,$(ZOOM_OFF_TOP)) $(subst results,reports,$(ZOOM_OFF_TOP)) && \
	   $(call zoom_off_flow,aflao_rast) PARTITION_DIR=$(CURDIR)/$(ZOOM_OFF_PARTITION) do-gds" \
	  $(addprefix $(ZOOM_OFF_TOP)/6_final.,odb def v sdc spef) $(ZOOM_OFF_PARTITION)/6_final.gds \
	  $(ZOOM_OFF_PARTITION)/rast_channel.lef $(call backend_settings,aflao_rast)

# The top's views read sign-off's extraction of its release 1.3 hand-off, whose layout this is.
.PHONY: aflao_rast-zoom_off_abstract
aflao_rast-zoom_off_abstract: aflao_rast-zoom_off aflao_rast-extract_handoff
	for corner in slow typ fast; do \
	  spef=build/signoff/aflao_rast_extract_handoff/parasitics/$(zoom_off_corner).spef; \
	  $(FLOW_RUN) aflao_rast zoom_off_abstract_$$corner $(ZOOM_OFF_TOP)/aflao_rast_$$corner.lib run \
	    "$(FLOW_ARGUMENTS) PARTITION_DIR=$(CURDIR)/$(ZOOM_OFF_PARTITION) FLOW_VARIANT=zoom_off CORNERS=$$corner \
	      ABSTRACT_SOURCE=6_final RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	      ABSTRACT_SPEF=$(CURDIR)/$$spef" \
	    $(ZOOM_OFF_TOP)/6_final.odb $$spef $(ZOOM_OFF_PARTITION)/rast_channel_$$corner.lib \
	    flow/aflao_rast/config.mk flow/aflao_rast/backend.mk flow/common/abstract.tcl flow/common/clock_sinks.tcl || exit 1; \
	done

# sign-off of both levels of the release
.PHONY: signoff-rast_channel_zoom_off signoff-aflao_rast_zoom_off
signoff-rast_channel_zoom_off: rast_channel-zoom_off_abstract rast_channel-zoom_off_synth
	signoff run signoff/rast_channel_zoom_off.toml -j $(SIGNOFF_JOBS) --record

signoff-aflao_rast_zoom_off: aflao_rast-zoom_off_abstract signoff-rast_channel_zoom_off
	signoff run signoff/aflao_rast_zoom_off.toml -j $(SIGNOFF_JOBS) --record
