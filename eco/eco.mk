# Release 1.3 ECO on the released chip's final database, included by the top Makefile
# The released RTL, bench and flow stay as they are. The patches of releases 1.1, 1.2 and 1.3 are
# applied in turn to a copy under build/eco/src, which is synthesized for the equivalence proof and
# simulated by the ECO's sign-off.

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/release_1_1.patch eco/release_1_2.patch eco/release_1_3.patch
ECO_COPIED := rtl tb model tests design.json
ECO_ORFS := $(abspath $(ECO)/orfs)
ECO_ENV := FLOW_DIR=$(abspath flow) RESULTS=$(abspath $(ECO))
ECO_SIGNOFF := build/signoff/ovada_eco
ECO_SHIFT := build/signoff/ovada_eco_shift
ECO_RELEASED_FILES := $(sort $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' 2>/dev/null))

.PHONY: eco eco-source eco-synth eco-gds signoff-eco signoff-eco-ci handoff-eco

# Content stamps, as for the flow's stages: $(1) stamp name, $(2) input files
define eco_stamp
$(ECO)/$(1).hash: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$$$(mktemp $$@.new.XXXXXX); \
	{ echo "threads $(NUM_CORES)"; for file in $(2); do echo "$$$$file"; cat "$$$$file"; done; } | sha256sum > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

$(eval $(call eco_stamp,source,$(ECO_PATCHES) eco/relocate.py $(ECO_RELEASED_FILES)))
$(eval $(call eco_stamp,synth,$(ECO)/source.hash eco/config.mk flow/config.mk))
$(eval $(call eco_stamp,nets,$(FLOW_BUILD)/6_final.v eco/find_nets.py))
$(eval $(call eco_stamp,connect,$(FLOW_BUILD)/6_final.odb $(ECO)/nets.tcl $(STAGE_COMMON) eco/connect.tcl \
    eco/start_base.py eco/released_bases.txt))
$(eval $(call eco_stamp,fault,$(FLOW_BUILD)/6_final.v eco/find_fault.py eco/find_nets.py))
$(eval $(call eco_stamp,fifo_error,$(ECO)/7_1_connect.odb $(ECO)/fault_nets.tcl $(STAGE_COMMON) eco/fifo_error.tcl))
$(eval $(call eco_stamp,rx_reset_nets,$(FLOW_BUILD)/6_final.v eco/find_rx_reset.py eco/find_nets.py))
$(eval $(call eco_stamp,rx_reset,$(ECO)/7_2_fifo_error.odb $(ECO)/rx_reset_nets.tcl $(STAGE_COMMON) eco/rx_reset.tcl))
$(eval $(call eco_stamp,antenna,$(ECO)/7_3_rx_reset.odb $(STAGE_COMMON) eco/antenna.tcl \
    flow/scripts/macro_diodes.tcl))
$(eval $(call eco_stamp,final,$(ECO)/7_4_antenna.odb $(STAGE_COMMON) eco/final.tcl))

# Patched copy
# Its design.json names the copy's files, so that sign-off runs the patched bench on the patched RTL.
# Every case file of the copy must equal what the model writes for release 1.1, since release 1.2
# changes no case.
$(ECO_SRC)/design.json: $(ECO)/source.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for file in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$file || exit 1; done
	python3 eco/relocate.py $(ECO_SRC)/design.json $(ECO_SRC)
	rm -rf $(ECO)/cases && mkdir -p $(ECO)/cases
	python3 model/gen_cases.py --release 1.1 --output $(ECO)/cases > $(ECO)/cases.log
	for file in $(ECO_SRC)/tests/cases/*; do cmp $$file $(ECO)/cases/$$(basename $$file) \
	    || { echo "$$file differs from the model's release 1.1 case"; exit 1; }; done

eco-source: $(ECO_SRC)/design.json

# Synthesis of the patched RTL, the netlist that the ECO's equivalence proof starts from
$(ECO)/1_synth.v: $(ECO)/synth.hash $(ECO_SRC)/design.json
	@mkdir -p $(ECO)/logs
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath eco/config.mk) WORK_HOME=$(ECO_ORFS) \
	    NUM_CORES=$(NUM_CORES) do-yosys-canonicalize do-yosys > $(ECO)/logs/1_synth.log 2>&1 \
	    || { tail -30 $(ECO)/logs/1_synth.log; exit 1; }
	python3 flow/scripts/netlist_paths.py $(ECO_ORFS)/results/ihp-sg13g2/ovada_chip/base/1_2_yosys.v $@ $(FLOW_HOME) $(CURDIR)

eco-synth: $(ECO)/1_synth.v

# Nets of the change, found in the released final netlist
$(ECO)/nets.tcl: $(ECO)/nets.hash
	@mkdir -p $(ECO)/logs
	python3 eco/find_nets.py $(FLOW_BUILD)/6_final.v \
	    $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $@ | tee $(ECO)/logs/nets.log

# Spares connected and the touched nets routed again
$(ECO)/7_1_connect.odb: $(ECO)/connect.hash
	@mkdir -p $(ECO)/logs
	python3 eco/start_base.py $(FLOW_BUILD)/6_final.odb eco/released_bases.txt $(ECO)/start_base.txt \
	    > $(ECO)/logs/7_1_connect.log 2>&1 || { cat $(ECO)/logs/7_1_connect.log; exit 1; }
	$(ECO_ENV) START_ODB=$(abspath $(FLOW_BUILD)/6_final.odb) ECO_NETS=$(abspath $(ECO)/nets.tcl) STAGE_OUTPUT=7_1_connect \
	    $(OPENROAD_RUN) eco/connect.tcl >> $(ECO)/logs/7_1_connect.log 2>&1 || { tail -30 $(ECO)/logs/7_1_connect.log; exit 1; }

# Release 1.2: the clear of the FIFO error gated by the FIFO's fault, through a spare mux
$(ECO)/fault_nets.tcl: $(ECO)/fault.hash
	@mkdir -p $(ECO)/logs
	python3 eco/find_fault.py $(FLOW_BUILD)/6_final.v \
	    $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $@ | tee $(ECO)/logs/fault_nets.log

$(ECO)/7_2_fifo_error.odb: $(ECO)/fifo_error.hash
	$(ECO_ENV) FAULT_NETS=$(abspath $(ECO)/fault_nets.tcl) STAGE_INPUT=7_1_connect STAGE_OUTPUT=7_2_fifo_error \
	    $(OPENROAD_RUN) eco/fifo_error.tcl > $(ECO)/logs/7_2_fifo_error.log 2>&1 \
	    || { tail -30 $(ECO)/logs/7_2_fifo_error.log; exit 1; }

# Release 1.3: the receive reset held off the write pointer and storage, by a spare tie cell
$(ECO)/rx_reset_nets.tcl: $(ECO)/rx_reset_nets.hash
	@mkdir -p $(ECO)/logs
	python3 eco/find_rx_reset.py $(FLOW_BUILD)/6_final.v \
	    $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $@ | tee $(ECO)/logs/rx_reset_nets.log

$(ECO)/7_3_rx_reset.odb: $(ECO)/rx_reset.hash
	$(ECO_ENV) RX_RESET_NETS=$(abspath $(ECO)/rx_reset_nets.tcl) STAGE_INPUT=7_2_fifo_error STAGE_OUTPUT=7_3_rx_reset \
	    $(OPENROAD_RUN) eco/rx_reset.tcl > $(ECO)/logs/7_3_rx_reset.log 2>&1 \
	    || { tail -30 $(ECO)/logs/7_3_rx_reset.log; exit 1; }

$(ECO)/7_4_antenna.odb: $(ECO)/antenna.hash
	$(ECO_ENV) STAGE_INPUT=7_3_rx_reset STAGE_OUTPUT=7_4_antenna $(OPENROAD_RUN) eco/antenna.tcl \
	    > $(ECO)/logs/7_4_antenna.log 2>&1 || { tail -30 $(ECO)/logs/7_4_antenna.log; exit 1; }

$(ECO)/7_final.odb: $(ECO)/final.hash
	$(ECO_ENV) STAGE_INPUT=7_4_antenna $(OPENROAD_RUN) eco/final.tcl > $(ECO)/logs/7_final.log 2>&1 \
	    || { tail -30 $(ECO)/logs/7_final.log; exit 1; }

$(ECO)/7_final.v $(ECO)/7_final.def: $(ECO)/7_final.odb ;

# GDS with seal ring and fill, as for the released chip
$(ECO)/7_final.gds: $(ECO)/7_final.odb flow/scripts/stream_gds.py flow/scripts/sealring_fill.py
	$(PYTHON_EXE) flow/scripts/stream_gds.py $(ECO)/7_final.def $(ECO)/7_stream.gds \
	    > $(ECO)/logs/7_stream.log 2>&1 || { tail -20 $(ECO)/logs/7_stream.log; exit 1; }
	$(PYTHON_EXE) flow/scripts/sealring_fill.py $(ECO)/7_final.def $(ECO)/7_stream.gds $@ $(JOBS) \
	    > $(ECO)/logs/7_fill.log 2>&1 || { tail -20 $(ECO)/logs/7_fill.log; exit 1; }

eco: $(ECO)/7_final.odb
eco-gds: $(ECO)/7_final.gds

# ECO sign-off: main run, shift workload for power and IR, and every own check on the ECO's
# database and netlist
ECO_CHECKS := CHECK_NETLIST=$(ECO)/7_final.v CHECK_ODB=$(ECO)/7_final.odb CHECK_GDS=$(ECO)/7_final.gds CHECK_DIR=$(ECO)/checks \
    SIGNOFF_OUT=$(ECO_SIGNOFF) FLOORPLAN_ODB=$(ECO)/7_final.odb FLOORPLAN_LOG=$(ECO)/checks/floorplan.log \
    FLOORPLAN_ROUTED=1 MODE11_CONFIG=signoff/ovada_eco_mode11.toml
signoff-eco: $(ECO)/7_final.gds $(ECO)/7_final.v $(ECO)/1_synth.v $(ECO_SRC)/design.json
	@mkdir -p $(ECO)/checks
	status=0; \
	signoff run signoff/ovada_eco.toml -j $(JOBS) --record --out $(ECO_SIGNOFF) || status=1; \
	signoff run signoff/ovada_eco.toml -j $(JOBS) --only power,ir -D power_mode=shift \
	    -D power_workload=test=shift,cases=cases --out $(ECO_SHIFT) || status=1; \
	$(MAKE) own-checks $(ECO_CHECKS) || status=1; \
	$(MAKE) --no-print-directory fifo-crossing || { echo "fifo-crossing FAILED"; status=1; }; \
	cat $(ECO)/start_base.txt; \
	exit $$status

# Source checks of the ECO for CI: the patched bench on the patched RTL, and the receive FIFO's
# crossing with each synchronizer one edge late
signoff-eco-ci: $(ECO_SRC)/design.json
	status=0; \
	signoff run signoff/ovada_eco.toml -j $(JOBS) --only lock,design,bench,mutants,coverage --out $(ECO_SIGNOFF)_ci \
	    || status=1; \
	$(MAKE) --no-print-directory fifo-crossing || status=1; \
	exit $$status

# Receive FIFO of the patched copy alone, with the synchronizer model of its testbench. The
# released RTL fails it, so it belongs to the ECO only.
.PHONY: fifo-crossing
fifo-crossing: $(ECO_SRC)/design.json
	@mkdir -p $(ECO)/checks
	RTL_DIR=$(ECO_SRC)/rtl TB_DIR=$(ECO_SRC)/tb/fifo_crossing WORK_DIR=$(ECO)/checks/fifo_crossing \
	    tclsh scripts/fifo_crossing.tcl | tee $(ECO)/checks/fifo_crossing.rpt

# Hand-off views of the ECO, in their own folder
handoff-eco:
	$(MAKE) handoff-chip HANDOFF=$(ECO)/handoff HANDOFF_ODB=$(ECO)/7_final.odb HANDOFF_GDS=$(ECO)/7_final.gds \
	    HANDOFF_NETLIST=$(ECO)/7_final.v HANDOFF_DEF=$(ECO)/7_final.def SIGNOFF_OUT=$(ECO_SIGNOFF) SHIFT_OUT=$(ECO_SHIFT)

# Slack through the new gates of releases 1.1 to 1.3, and from the static inputs into the compare
# stage, before and after the ECO, in every mode and the flow's own mode at the slow and fast corners, with each database's
# sign-off parasitics. One session for each mode and corner, four at a time.
ECO_PATH_MODES := func mbist shift capture free
ECO_PATH_CORNERS := slow:slow_1p08V_125C fast:fast_1p32V_m40C
.PHONY: eco-paths
eco-paths: $(ECO)/nets.tcl $(ECO)/fault_nets.tcl $(ECO)/rx_reset_nets.tcl
	@mkdir -p $(ECO)/paths
	for state in before after; do for mode in $(ECO_PATH_MODES); do for corner in $(ECO_PATH_CORNERS); do \
	    echo $$state $$mode $${corner%%:*} $${corner##*:}; done; done; done | \
	xargs -P 4 -L 1 sh -c 'if [ $$0 = before ]; then odb=$(FLOW_BUILD)/6_final.odb; out=$(SIGNOFF_OUT); \
	    else odb=$(ECO)/7_final.odb; out=$(ECO_SIGNOFF); fi; \
	    FLOW_DIR=$(abspath flow) ODB=$$odb SPEF=$$out/parasitics/$$3.spef MODE=$$1 CORNER=$$2 \
	    NETS=$(ECO)/nets.tcl FAULT_NETS=$(ECO)/fault_nets.tcl RX_RESET_NETS=$(ECO)/rx_reset_nets.tcl openroad -exit -no_splash -threads 1 eco/touched_paths.tcl \
	    > $(ECO)/paths/$$0_$$1_$$2.log 2>&1 || { tail -5 $(ECO)/paths/$$0_$$1_$$2.log; exit 255; }'
	for state in before after; do echo "$$state"; for mode in $(ECO_PATH_MODES); do for corner in slow fast; do \
	    grep -A20 "^mode " $(ECO)/paths/$${state}_$${mode}_$$corner.log | grep -v "^mode " \
	    | grep -v "^\[\|^Error" ; done; done; done | tee $(ECO)/touched_paths.rpt

# Pictures of each change's touched nets for runs/
.PHONY: eco-picture
eco-picture: $(ECO)/7_final.def $(ECO)/nets.tcl $(ECO)/fault_nets.tcl $(ECO)/rx_reset_nets.tcl
	for change in 1.1:layout_eco 1.2:layout_eco_fifo 1.3:layout_eco_rx_reset; do \
	    QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) eco/picture.py $(ECO)/7_final.def $(ECO)/nets.tcl \
	    $(ECO)/fault_nets.tcl $(ECO)/rx_reset_nets.tcl $${change%%:*} runs/$${change##*:}.png \
	    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef || exit 1; done
