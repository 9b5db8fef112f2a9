# Ovada-ALPG build: model cases, checks, flow and sign-off
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
JOBS ?= 4
export NUM_CORES ?= $(JOBS)

.PHONY: all cases lint signoff-ci early floorplan-check reset-check ci signoff clean picture

all: place

# Reference model cases
cases:
	python3 model/gen_cases.py

# Lint of the RTL
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Irtl --top-module ovada_chip \
	  -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v \
	  $(wildcard tb/models/*.v) $(shell python3 -c 'import json;print(" ".join(json.load(open("design.json"))["files"]))')

include flow/flow.mk
PLACED_ODB := build/flow/3_3_place.odb

# Sign-off checks that need only the sources
signoff-ci:
	signoff run signoff/ovada.toml -j $(JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/ci

# Constraints and placement legality on the placed database
early: $(PLACED_ODB)
	signoff run signoff/ovada.toml -j $(JOBS) --early $(PLACED_ODB) --out build/signoff/early

floorplan-check: $(PLACED_ODB)
	ODB=$(PLACED_ODB) openroad -exit -no_splash -threads $(JOBS) scripts/check_floorplan.tcl | tee build/flow/check_floorplan.log

reset-check: $(PLACED_ODB)
	ODB=$(PLACED_ODB) openroad -exit -no_splash scripts/check_async_resets.tcl | tee build/flow/check_async_resets.log

# The CI test command
ci: signoff-ci place floorplan-check reset-check early

# Final GDS: stream, seal ring and metal fill
FINAL_GDS := build/flow/6_final.gds
$(FINAL_GDS): build/flow/6_final.odb flow/scripts/stream_gds.py flow/scripts/sealring_fill.py
	$(PYTHON_EXE) flow/scripts/stream_gds.py build/flow/6_final.def build/flow/6_stream.gds \
	    > build/flow/logs/6_stream.log 2>&1 || { tail -20 build/flow/logs/6_stream.log; exit 1; }
	$(PYTHON_EXE) flow/scripts/sealring_fill.py build/flow/6_final.def build/flow/6_stream.gds $@ $(JOBS) \
	    > build/flow/logs/6_fill.log 2>&1 || { tail -20 build/flow/logs/6_fill.log; exit 1; }

gds: $(FINAL_GDS)

# Hand-off views: GDS, netlist, LEF, Liberty and SPEF at both corners, and the functional SDC
HANDOFF := build/handoff
handoff: $(FINAL_GDS) build/flow/6_final.v flow/scripts/handoff.tcl
	@mkdir -p $(HANDOFF)
	for corner in slow fast; do \
	    FLOW_DIR=$(abspath flow) RESULTS=$(abspath build/flow) HANDOFF=$(abspath $(HANDOFF)) CORNER=$$corner \
	        openroad -exit -no_splash -threads $(JOBS) flow/scripts/handoff.tcl > $(HANDOFF)/$$corner.log 2>&1 \
	        || { tail -20 $(HANDOFF)/$$corner.log; exit 1; }; \
	done
	cp $(FINAL_GDS) build/flow/6_final.v $(HANDOFF)/

# Own checks on the final netlist and database
CHECK_NETLIST ?= build/flow/6_final.v
CHECK_ODB ?= build/flow/6_final.odb
CHECK_DIR := build/checks
SIGNOFF_OUT := build/signoff/ovada
CHECK_SPEF = SPEF_SLOW=$(abspath $(SIGNOFF_OUT))/parasitics/slow_1p08V_125C.spef \
    SPEF_FAST=$(abspath $(SIGNOFF_OUT))/parasitics/fast_1p32V_m40C.spef
CHECK_ENV = FLOW_DIR=$(abspath flow) ODB=$(abspath $(CHECK_ODB))
CHECK_RUN := openroad -exit -no_splash -threads 2
MBIST_JOBS ?= 2

.PHONY: gds handoff own-checks layer-check scan-flush mbist-kit-sim four-state-reset fifo-latency clock-tree-check scanin-hold-check \
    hold-buffer-check

layer-check:
	@mkdir -p $(CHECK_DIR)
	ODB=$(CHECK_ODB) openroad -exit -no_splash scripts/check_routing_layers.tcl | tee $(CHECK_DIR)/routing_layers.rpt

scan-flush:
	@mkdir -p $(CHECK_DIR)
	NETLIST=$(CHECK_NETLIST) SCAN_CHAINS=build/flow/scan_chains.tsv SCAN_NOTES=doc/integration.rst \
	    WORK_DIR=$(CHECK_DIR)/scan_flush \
	    tclsh scripts/scan_flush.tcl | tee $(CHECK_DIR)/scan_flush.rpt

# Self-test on the final netlist with the kit's SRAM models in place of the bench models
mbist-kit-sim:
	@mkdir -p $(CHECK_DIR)
	NETLIST=$(CHECK_NETLIST) WORK_DIR=$(CHECK_DIR)/mbist_kit_models JOBS=$(MBIST_JOBS) tclsh scripts/mbist_kit_sim.tcl \
	    | tee $(CHECK_DIR)/mbist_kit_models.rpt

four-state-reset:
	@mkdir -p $(CHECK_DIR)
	NETLIST=$(CHECK_NETLIST) WORK_DIR=$(CHECK_DIR)/four_state_reset tclsh scripts/four_state_reset.tcl \
	    | tee $(CHECK_DIR)/four_state_reset.rpt

fifo-latency:
	@mkdir -p $(CHECK_DIR)
	NETLIST=$(CHECK_NETLIST) sta -no_splash -exit scripts/fifo_latency.tcl | tee $(CHECK_DIR)/fifo_latency.rpt

# Clock trees in func (domains) and shift (groups), one corner and mode per session
clock-tree-check:
	@mkdir -p $(CHECK_DIR)
	for mode in func shift; do for corner in slow fast; do \
	    $(CHECK_ENV) $(CHECK_SPEF) MODE=$$mode CORNER=$$corner $(CHECK_RUN) scripts/clock_tree_report.tcl \
	        > $(CHECK_DIR)/clock_tree_$${mode}_$$corner.rpt 2>&1 || status=1; \
	    tail -1 $(CHECK_DIR)/clock_tree_$${mode}_$$corner.rpt; done; done; exit $${status:-0}

scanin-hold-check:
	@mkdir -p $(CHECK_DIR)
	for corner in slow fast; do \
	    $(CHECK_ENV) $(CHECK_SPEF) CORNER=$$corner SCAN_CHAINS=$(abspath build/flow/scan_chains.tsv) \
	        $(CHECK_RUN) scripts/scanin_pad_hold.tcl > $(CHECK_DIR)/scanin_pad_hold_$$corner.rpt 2>&1 || status=1; \
	    tail -1 $(CHECK_DIR)/scanin_pad_hold_$$corner.rpt; done; exit $${status:-0}

hold-buffer-check:
	@mkdir -p $(CHECK_DIR)
	$(CHECK_ENV) $(CHECK_RUN) scripts/hold_buffers.tcl | tee $(CHECK_DIR)/hold_buffers.rpt

own-checks:
	status=0; for check in floorplan-check layer-check scan-flush mbist-kit-sim four-state-reset fifo-latency clock-tree-check \
	    scanin-hold-check hold-buffer-check; do \
	    $(MAKE) --no-print-directory $$check || { echo "$$check FAILED"; status=1; }; \
	done; exit $$status

# Full sign-off from a clean checkout: the main run with the functional workload, a second with
# the shift workload for power and IR, then the own checks on the final netlist and database.
signoff: $(FINAL_GDS) build/flow/6_final.v
	status=0; \
	signoff run signoff/ovada.toml -j $(JOBS) --record --out $(SIGNOFF_OUT) || status=1; \
	signoff run signoff/ovada.toml -j $(JOBS) --only power,ir -D power_mode=shift -D power_workload=test=shift \
	    --out build/signoff/ovada_shift || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

clean:
	rm -rf build/*

# Layout picture committed under runs/
picture: $(PLACED_ODB)
	ODB=$(PLACED_ODB) PICTURE=runs/placement.png QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/layout_picture.tcl
