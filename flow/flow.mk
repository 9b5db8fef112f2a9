# Flow from RTL to placement, included by the top Makefile

NUM_CORES ?= 4
FLOW_BUILD := build/flow
FLOW_SCRIPTS := flow/scripts
ORFS_WORK := $(abspath $(FLOW_BUILD)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/ovada_chip/base
FLOW_ENV := FLOW_DIR=$(abspath flow) RESULTS=$(abspath $(FLOW_BUILD)) NETLIST=$(abspath $(FLOW_BUILD)/1_synth.v)
OPENROAD_RUN := openroad -exit -no_splash -threads $(NUM_CORES)
TIMING_MODES := func capture

RTL_FILES := $(sort $(wildcard rtl/*.v))
SDC_FILES := $(wildcard flow/constraints/*.sdc)
STAGE_COMMON := $(FLOW_SCRIPTS)/load.tcl

.PHONY: synth floorplan global_place place FORCE

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_3_pdn.odb
global_place: $(FLOW_BUILD)/3_1_gpl.odb
place: $(foreach mode,$(TIMING_MODES),$(FLOW_BUILD)/3_4_place_$(mode).rpt) $(FLOW_BUILD)/3_4_place.png

# Content stamps
# A stage reruns when the hash of its inputs changes, never for a newer date alone. The hash file is
# recomputed on every call, into a temporary file of its own so that two makes side by side (the
# sign-offs of make signoff) don't collide, and replaced only when it differs; each stage depends
# on it.
# $(1) stamp name, $(2) input files
define content_stamp
$(FLOW_BUILD)/$(1).hash: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$$$(mktemp $$@.new.XXXXXX); \
	{ echo "threads $(NUM_CORES)"; for file in $(2); do echo "$$$$file"; cat "$$$$file"; done; } | sha256sum > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

$(eval $(call content_stamp,synth,$(RTL_FILES) flow/config.mk))
$(eval $(call content_stamp,floorplan,$(FLOW_BUILD)/1_synth.v $(STAGE_COMMON) $(FLOW_SCRIPTS)/floorplan.tcl))
$(eval $(call content_stamp,scan,$(FLOW_BUILD)/2_1_floorplan.odb $(STAGE_COMMON) $(FLOW_SCRIPTS)/scan.tcl))
$(eval $(call content_stamp,pdn,$(FLOW_BUILD)/2_2_scan.odb $(STAGE_COMMON) $(FLOW_SCRIPTS)/pdn.tcl))
$(eval $(call content_stamp,gpl,$(FLOW_BUILD)/2_3_pdn.odb $(STAGE_COMMON) $(FLOW_SCRIPTS)/scan_groups.tcl \
    $(FLOW_SCRIPTS)/gpl.tcl $(SDC_FILES)))
$(eval $(call content_stamp,stitch,$(FLOW_BUILD)/3_1_gpl.odb $(STAGE_COMMON) $(FLOW_SCRIPTS)/scan_groups.tcl \
    $(FLOW_SCRIPTS)/stitch.tcl $(FLOW_SCRIPTS)/trees.tcl))
$(eval $(call content_stamp,spares,$(FLOW_BUILD)/3_2_stitch.odb $(STAGE_COMMON) $(FLOW_SCRIPTS)/spares.tcl))
$(eval $(call content_stamp,place,$(FLOW_BUILD)/3_3_spares.odb $(STAGE_COMMON) $(FLOW_SCRIPTS)/scan_groups.tcl \
    $(FLOW_SCRIPTS)/place.tcl $(SDC_FILES)))
$(eval $(call content_stamp,report,$(FLOW_BUILD)/3_4_place.odb $(STAGE_COMMON) $(FLOW_SCRIPTS)/report.tcl \
    $(FLOW_SCRIPTS)/image.tcl $(SDC_FILES)))

# Synthesis
$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/synth.hash
	@mkdir -p $(FLOW_BUILD)/logs
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
	    NUM_CORES=$(NUM_CORES) do-yosys-canonicalize do-yosys > $(FLOW_BUILD)/logs/1_synth.log 2>&1 \
	    || { tail -30 $(FLOW_BUILD)/logs/1_synth.log; exit 1; }
	python3 $(FLOW_SCRIPTS)/netlist_paths.py $(ORFS_RESULTS)/1_2_yosys.v $@ $(FLOW_HOME) $(CURDIR)
	tail -n 80 $(ORFS_WORK)/reports/ihp-sg13g2/ovada_chip/base/synth_stat.txt > $(FLOW_BUILD)/1_synth_stat.txt

# Our own OpenROAD stages
# $(1) stage database, $(2) script, $(3) stamp
define openroad_stage
$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(3).hash
	@mkdir -p $(FLOW_BUILD)/logs
	$(FLOW_ENV) $(OPENROAD_RUN) $(FLOW_SCRIPTS)/$(2).tcl > $(FLOW_BUILD)/logs/$(1).log 2>&1 \
	    || { tail -30 $(FLOW_BUILD)/logs/$(1).log; exit 1; }
endef

$(eval $(call openroad_stage,2_1_floorplan,floorplan,floorplan))
$(eval $(call openroad_stage,2_2_scan,scan,scan))
$(eval $(call openroad_stage,2_3_pdn,pdn,pdn))
$(eval $(call openroad_stage,3_1_gpl,gpl,gpl))
$(eval $(call openroad_stage,3_2_stitch,stitch,stitch))
$(eval $(call openroad_stage,3_3_spares,spares,spares))
$(eval $(call openroad_stage,3_4_place,place,place))

# Reports at placement
$(FLOW_BUILD)/3_4_place_%.rpt: $(FLOW_BUILD)/report.hash
	$(FLOW_ENV) MODE=$* $(OPENROAD_RUN) $(FLOW_SCRIPTS)/report.tcl > $@.log 2>&1 \
	    || { tail -30 $@.log; exit 1; }
	mv $@.log $@

$(FLOW_BUILD)/3_4_place.png: $(FLOW_BUILD)/report.hash
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) $(FLOW_SCRIPTS)/image.tcl \
	    > $(FLOW_BUILD)/logs/3_4_place_image.log 2>&1 || { tail -30 $(FLOW_BUILD)/logs/3_4_place_image.log; exit 1; }

# Clock trees, repair, routing and the final database
.PHONY: cts route antenna final
cts: $(FLOW_BUILD)/4_1_cts.odb
route: $(FLOW_BUILD)/5_2_route.odb
antenna: $(FLOW_BUILD)/5_11_antenna.odb
final: $(FLOW_BUILD)/6_final.odb

$(eval $(call content_stamp,cts,$(FLOW_BUILD)/3_4_place.odb $(STAGE_COMMON) $(FLOW_SCRIPTS)/scan_groups.tcl \
    $(FLOW_SCRIPTS)/cts.tcl $(FLOW_SCRIPTS)/trees.tcl $(SDC_FILES)))
$(eval $(call openroad_stage,4_1_cts,cts,cts))

# One repair session per mode and corner, in this order: $(1) output, $(2) input, $(3) mode, $(4) corner
define repair_stage
$(eval $(call content_stamp,$(1),$(FLOW_BUILD)/$(2).odb $(STAGE_COMMON) $(FLOW_SCRIPTS)/repair.tcl $(SDC_FILES)))
$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).hash
	@mkdir -p $(FLOW_BUILD)/logs
	$(FLOW_ENV) MODE=$(3) CORNER=$(4) STAGE_INPUT=$(2) STAGE_OUTPUT=$(1) $(OPENROAD_RUN) $(FLOW_SCRIPTS)/repair.tcl \
	    > $(FLOW_BUILD)/logs/$(1).log 2>&1 || { tail -30 $(FLOW_BUILD)/logs/$(1).log; exit 1; }
endef

$(eval $(call repair_stage,4_2_func_slow,4_1_cts,func,slow))
$(eval $(call repair_stage,4_3_func_fast,4_2_func_slow,func,fast))
$(eval $(call repair_stage,4_4_capture_slow,4_3_func_fast,capture,slow))
$(eval $(call repair_stage,4_5_capture_fast,4_4_capture_slow,capture,fast))
$(eval $(call repair_stage,4_6_shift_slow,4_5_capture_fast,shift,slow))
$(eval $(call repair_stage,4_7_shift_fast,4_6_shift_slow,shift,fast))
$(eval $(call repair_stage,4_8_mbist_slow,4_7_shift_fast,mbist,slow))
$(eval $(call repair_stage,4_9_mbist_fast,4_8_mbist_slow,mbist,fast))

$(eval $(call content_stamp,grt,$(FLOW_BUILD)/4_9_mbist_fast.odb $(STAGE_COMMON) $(FLOW_SCRIPTS)/scan_groups.tcl \
    $(FLOW_SCRIPTS)/grt.tcl $(FLOW_SCRIPTS)/macro_diodes.tcl $(SDC_FILES)))
$(eval $(call openroad_stage,5_1_grt,grt,grt))
$(eval $(call content_stamp,route,$(FLOW_BUILD)/5_1_grt.odb $(STAGE_COMMON) $(FLOW_SCRIPTS)/route.tcl))
$(eval $(call openroad_stage,5_2_route,route,route))
# Timing ECO on the routed database, one corner per session, in two rounds, each ending with a new
# detailed route: $(1) output, $(2) input, $(3) corner, $(4) the round's slow session
define eco_stage
$(eval $(call content_stamp,$(1),$(FLOW_BUILD)/$(2).odb $(STAGE_COMMON) $(FLOW_SCRIPTS)/eco.tcl $(SDC_FILES)))
$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).hash
	@mkdir -p $(FLOW_BUILD)/logs
	$(FLOW_ENV) CORNER=$(3) EXTRACTION=$(4) STAGE_INPUT=$(2) STAGE_OUTPUT=$(1) $(OPENROAD_RUN) \
	    $(FLOW_SCRIPTS)/eco.tcl > $(FLOW_BUILD)/logs/$(1).log 2>&1 || { tail -30 $(FLOW_BUILD)/logs/$(1).log; exit 1; }
endef

# $(1) output, $(2) input
define eco_route_stage
$(eval $(call content_stamp,$(1),$(FLOW_BUILD)/$(2).odb $(STAGE_COMMON) $(FLOW_SCRIPTS)/eco_route.tcl))
$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).hash
	@mkdir -p $(FLOW_BUILD)/logs
	$(FLOW_ENV) STAGE_INPUT=$(2) STAGE_OUTPUT=$(1) $(OPENROAD_RUN) $(FLOW_SCRIPTS)/eco_route.tcl \
	    > $(FLOW_BUILD)/logs/$(1).log 2>&1 || { tail -30 $(FLOW_BUILD)/logs/$(1).log; exit 1; }
endef

$(eval $(call eco_stage,5_3_eco_slow,5_2_route,slow,5_3_eco_slow))
$(eval $(call eco_stage,5_4_eco_typ,5_3_eco_slow,typ,5_3_eco_slow))
$(eval $(call eco_stage,5_5_eco_fast,5_4_eco_typ,fast,5_3_eco_slow))
$(eval $(call eco_route_stage,5_6_eco_route,5_5_eco_fast))
$(eval $(call eco_stage,5_7_eco2_slow,5_6_eco_route,slow,5_7_eco2_slow))
$(eval $(call eco_stage,5_8_eco2_typ,5_7_eco2_slow,typ,5_7_eco2_slow))
$(eval $(call eco_stage,5_9_eco2_fast,5_8_eco2_typ,fast,5_7_eco2_slow))
$(eval $(call eco_route_stage,5_10_eco2_route,5_9_eco2_fast))

# Antenna repair on the detailed routes, after the last stage that reroutes
$(eval $(call content_stamp,antenna,$(FLOW_BUILD)/5_10_eco2_route.odb $(STAGE_COMMON) $(FLOW_SCRIPTS)/antenna.tcl \
    $(FLOW_SCRIPTS)/macro_diodes.tcl))
$(FLOW_BUILD)/5_11_antenna.odb: $(FLOW_BUILD)/antenna.hash
	@mkdir -p $(FLOW_BUILD)/logs
	$(FLOW_ENV) STAGE_INPUT=5_10_eco2_route STAGE_OUTPUT=5_11_antenna $(OPENROAD_RUN) $(FLOW_SCRIPTS)/antenna.tcl \
	    > $(FLOW_BUILD)/logs/5_11_antenna.log 2>&1 || { tail -30 $(FLOW_BUILD)/logs/5_11_antenna.log; exit 1; }

$(eval $(call content_stamp,final,$(FLOW_BUILD)/5_11_antenna.odb $(STAGE_COMMON) $(FLOW_SCRIPTS)/final.tcl))
$(eval $(call openroad_stage,6_final,final,final))

# Stage netlists for gate-level checks
$(FLOW_BUILD)/3_4_place.v $(FLOW_BUILD)/4_9_mbist_fast.v: $(FLOW_BUILD)/%.v: $(FLOW_BUILD)/%.odb $(FLOW_SCRIPTS)/netlist.tcl
	$(FLOW_ENV) STAGE=$* $(OPENROAD_RUN) $(FLOW_SCRIPTS)/netlist.tcl > $(FLOW_BUILD)/logs/$*_netlist.log 2>&1 \
	    || { tail -30 $(FLOW_BUILD)/logs/$*_netlist.log; exit 1; }

$(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/6_final.def: $(FLOW_BUILD)/6_final.odb ;
