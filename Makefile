# Ovada-ALPG build: model cases, checks, flow and sign-off
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
JOBS ?= 4
export NUM_CORES ?= $(JOBS)

.PHONY: all cases lint signoff-ci early floorplan-check spares-report reset-check ci signoff signoff-chip clean picture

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
PLACED_ODB := build/flow/3_4_place.odb

# Sign-off checks that need only the sources
signoff-ci:
	signoff run signoff/ovada.toml -j $(JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/ci

# Constraints and placement legality on the placed database
early: $(PLACED_ODB)
	signoff run signoff/ovada.toml -j $(JOBS) --early $(PLACED_ODB) --out build/signoff/early

FLOORPLAN_ODB ?= $(PLACED_ODB)
FLOORPLAN_LOG ?= build/flow/check_floorplan.log
FLOORPLAN_ROUTED ?= 0
floorplan-check: $(FLOORPLAN_ODB)
	ODB=$(FLOORPLAN_ODB) ROUTED=$(FLOORPLAN_ROUTED) openroad -exit -no_splash -threads $(JOBS) scripts/check_floorplan.tcl \
	    | tee $(FLOORPLAN_LOG)

# Spare clusters of a database, as the table in the integration notes
SPARES_ODB ?= build/flow/6_final.odb
spares-report: $(SPARES_ODB)
	ODB=$(SPARES_ODB) openroad -exit -no_splash scripts/spares_report.tcl | tee build/flow/spares.rst

reset-check: $(PLACED_ODB)
	ODB=$(PLACED_ODB) openroad -exit -no_splash scripts/check_async_resets.tcl | tee build/flow/check_async_resets.log

# The CI test command
ci: signoff-ci signoff-eco-ci place floorplan-check reset-check early

# Final GDS: stream, seal ring and metal fill
FINAL_GDS := build/flow/6_final.gds
$(FINAL_GDS): build/flow/6_final.odb flow/scripts/stream_gds.py flow/scripts/sealring_fill.py
	$(PYTHON_EXE) flow/scripts/stream_gds.py build/flow/6_final.def build/flow/6_stream.gds \
	    > build/flow/logs/6_stream.log 2>&1 || { tail -20 build/flow/logs/6_stream.log; exit 1; }
	$(PYTHON_EXE) flow/scripts/sealring_fill.py build/flow/6_final.def build/flow/6_stream.gds $@ $(JOBS) \
	    > build/flow/logs/6_fill.log 2>&1 || { tail -20 build/flow/logs/6_fill.log; exit 1; }

gds: $(FINAL_GDS)

# Hand-off views and per-mode hold reports, from the final database and sign-off's output for it
# Sign-off's SPEF goes out as it was judged, so sign-off must have read this very database: its
# report records the database's checksum.
# The released chip's set is the default; the ECO's set is written by the same rules (make
# handoff-eco) with these variables pointed at its own database and sign-off.
HANDOFF ?= build/handoff
SIGNOFF_OUT ?= build/signoff/ovada
SHIFT_OUT ?= build/signoff/ovada_shift
HANDOFF_MODES := func mbist shift capture
HANDOFF_ODB ?= build/flow/6_final.odb
HANDOFF_GDS ?= $(FINAL_GDS)
HANDOFF_NETLIST ?= build/flow/6_final.v
HANDOFF_DEF ?= build/flow/6_final.def
HANDOFF_RUN := openroad -exit -no_splash -threads 1
HANDOFF_ENV = FLOW_DIR=$(abspath flow) ODB=$(abspath $(HANDOFF_ODB)) HANDOFF=$(abspath $(HANDOFF))
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typ := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C
signoff_spef = $(abspath $(SIGNOFF_OUT))/parasitics/$(SIGNOFF_CORNER_$(1)).spef
HOLD_REPORTS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(HANDOFF)/reports/hold_$(mode)_$(corner).rpt))
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/ovada_chip,.gds .v .pg.v .lef _slow.lib _fast.lib _slow.spef _typ.spef \
    _fast.spef $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
HANDOFF_CHECKS := $(HANDOFF)/checks/timing_model_slow.rpt $(HANDOFF)/checks/timing_model_fast.rpt \
    $(HANDOFF)/checks/views.rpt

# Both sets: the released chip's into build/handoff, then release 1.3's into build/eco/handoff
handoff:
	$(MAKE) --no-print-directory handoff-chip
	$(MAKE) --no-print-directory handoff-eco

handoff-chip: $(HANDOFF_VIEWS) $(HOLD_REPORTS) $(HANDOFF)/reports/hold_buffers.rpt $(HANDOFF_CHECKS)
	tail -qn1 $(HOLD_REPORTS) $(HANDOFF)/reports/hold_buffers.rpt | tee $(HANDOFF)/reports/hold_summary.rpt
	tail -qn1 $(HANDOFF_CHECKS)
	$(MAKE) --no-print-directory ir-reports

$(HANDOFF)/signoff_database.sha256: $(HANDOFF_ODB) $(SIGNOFF_OUT)/report.json
	@mkdir -p $(@D)
	sha256sum < $(HANDOFF_ODB) | cut -d' ' -f1 > $@.new
	grep -q "\"$(HANDOFF_ODB)\": \"$$(cat $@.new)\"" $(SIGNOFF_OUT)/report.json \
	    || { rm $@.new; echo "$(SIGNOFF_OUT) is not sign-off of $(HANDOFF_ODB): run make signoff"; exit 1; }
	mv $@.new $@

$(HANDOFF)/ovada_chip.gds: $(HANDOFF_GDS) $(HANDOFF)/signoff_database.sha256
	cp $< $@

$(HANDOFF)/ovada_chip.v: $(HANDOFF_NETLIST) $(HANDOFF)/signoff_database.sha256
	cp $< $@

$(HANDOFF)/ovada_chip_%.spef: $(HANDOFF)/signoff_database.sha256
	cp $(call signoff_spef,$*) $@

# Timing model of one corner; the slow session also writes the LEF and the netlist with supplies
$(HANDOFF)/ovada_chip_%.lib: $(HANDOFF)/signoff_database.sha256 flow/scripts/handoff.tcl flow/scripts/load.tcl $(SDC_FILES)
	@mkdir -p $(HANDOFF)/logs
	$(HANDOFF_ENV) CORNER=$* SPEF=$(call signoff_spef,$*) $(HANDOFF_RUN) flow/scripts/handoff.tcl \
	    > $(HANDOFF)/logs/handoff_$*.log 2>&1 || { tail -20 $(HANDOFF)/logs/handoff_$*.log; exit 1; }

$(HANDOFF)/ovada_chip.lef $(HANDOFF)/ovada_chip.pg.v: $(HANDOFF)/ovada_chip_slow.lib ;

# Hold of one mode at one corner; the slow session also writes the mode's SDC
$(HANDOFF)/reports/hold_%.rpt: $(HANDOFF)/signoff_database.sha256 flow/scripts/hold_report.tcl flow/scripts/load.tcl \
    $(SDC_FILES)
	@mkdir -p $(@D)
	$(HANDOFF_ENV) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	    SPEF=$(call signoff_spef,$(word 2,$(subst _, ,$*))) SIGNOFF_REPORT=$(abspath $(SIGNOFF_OUT))/report.json \
	    $(HANDOFF_RUN) flow/scripts/hold_report.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.log $@

$(HANDOFF)/ovada_chip_%.sdc: $(HANDOFF)/reports/hold_%_slow.rpt ;

# Hold buffers by the repair mode that inserted them
$(HANDOFF)/reports/hold_buffers.rpt: $(HANDOFF)/signoff_database.sha256 scripts/hold_buffers.tcl
	@mkdir -p $(@D)
	$(HANDOFF_ENV) $(HANDOFF_RUN) scripts/hold_buffers.tcl > $@.log 2>&1 || { cat $@.log; exit 1; }
	mv $@.log $@

# Checks on the views
$(HANDOFF)/checks/timing_model_%.rpt: $(HANDOFF)/ovada_chip_%.lib scripts/check_timing_model.tcl
	@mkdir -p $(@D)
	$(HANDOFF_ENV) CORNER=$* SPEF=$(call signoff_spef,$*) LIBERTY=$(abspath $<) \
	    MODEL_SDC=$(abspath $(HANDOFF))/logs/model_func_$*.sdc $(HANDOFF_RUN) scripts/check_timing_model.tcl \
	    > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
	mv $@.log $@

$(HANDOFF)/checks/views.rpt: $(HANDOFF)/ovada_chip.lef $(HANDOFF)/ovada_chip_slow.spef $(HANDOFF)/ovada_chip_typ.spef \
    $(HANDOFF)/ovada_chip_fast.spef scripts/check_views.tcl
	@mkdir -p $(@D)
	$(HANDOFF_ENV) LEF=$(abspath $(HANDOFF))/ovada_chip.lef \
	    SPEF_FILES="$(foreach corner,slow typ fast,$(abspath $(HANDOFF))/ovada_chip_$(corner).spef)" \
	    $(HANDOFF_RUN) scripts/check_views.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
	mv $@.log $@

# Own checks on the final netlist and database
CHECK_NETLIST ?= build/flow/6_final.v
CHECK_ODB ?= build/flow/6_final.odb
CHECK_DIR ?= build/checks
CHECK_SPEF = SPEF_SLOW=$(abspath $(SIGNOFF_OUT))/parasitics/slow_1p08V_125C.spef \
    SPEF_FAST=$(abspath $(SIGNOFF_OUT))/parasitics/fast_1p32V_m40C.spef
CHECK_ENV = FLOW_DIR=$(abspath flow) ODB=$(abspath $(CHECK_ODB))
CHECK_RUN := openroad -exit -no_splash -threads 2
CHECK_GDS ?= $(FINAL_GDS)
ANTENNA_JOBS ?= 4
MBIST_JOBS ?= 2

.PHONY: gds handoff handoff-chip own-checks antenna-strict tm2-wide-space layer-check scan-flush mbist-kit-sim four-state-reset fifo-latency clock-tree-check scanin-hold-check \
    hold-buffer-check row-fill-check scan-enable-check scan-enable-cts mode11-equiv static-pins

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
	for mode in func shift capture; do for corner in slow fast; do \
	    $(CHECK_ENV) $(CHECK_SPEF) MODE=$$mode CORNER=$$corner $(CHECK_RUN) scripts/clock_tree_report.tcl \
	        > $(CHECK_DIR)/clock_tree_$${mode}_$$corner.rpt 2>&1 || status=1; \
	    tail -1 $(CHECK_DIR)/clock_tree_$${mode}_$$corner.rpt; done; done; exit $${status:-0}

scanin-hold-check:
	@mkdir -p $(CHECK_DIR)
	for corner in slow fast; do \
	    $(CHECK_ENV) $(CHECK_SPEF) CORNER=$$corner SCAN_CHAINS=$(abspath build/flow/scan_chains.tsv) \
	        $(CHECK_RUN) scripts/scanin_pad_hold.tcl > $(CHECK_DIR)/scanin_pad_hold_$$corner.rpt 2>&1 || status=1; \
	    tail -1 $(CHECK_DIR)/scanin_pad_hold_$$corner.rpt; done; exit $${status:-0}

# Scan-enable paths in capture: on the final database with sign-off's parasitics, and at the clock
# tree on the placement estimate with the margin by which that estimate has missed extracted hold
scan-enable-check:
	@mkdir -p $(CHECK_DIR)
	for corner in slow fast; do \
	    $(CHECK_ENV) $(CHECK_SPEF) CORNER=$$corner $(CHECK_RUN) scripts/scan_enable_report.tcl \
	        > $(CHECK_DIR)/scan_enable_$$corner.rpt 2>&1 || status=1; \
	    tail -1 $(CHECK_DIR)/scan_enable_$$corner.rpt; done; exit $${status:-0}

scan-enable-cts:
	@mkdir -p $(CHECK_DIR)
	for corner in slow fast; do \
	    FLOW_DIR=$(abspath flow) ODB=$(abspath build/flow/4_1_cts.odb) CORNER=$$corner MARGIN=0.45 \
	        $(CHECK_RUN) scripts/scan_enable_report.tcl > $(CHECK_DIR)/scan_enable_cts_$$corner.rpt 2>&1 || status=1; \
	    tail -1 $(CHECK_DIR)/scan_enable_cts_$$corner.rpt; done; exit $${status:-0}

# Timing of the static pins in every mode at the slow and fast corners, with sign-off's parasitics,
# and once more in func and capture with test_mode freed. A report for the records, not a check.
static-pins:
	@mkdir -p $(CHECK_DIR)
	for mode in func mbist shift capture; do for corner in slow fast; do \
	    $(CHECK_ENV) $(CHECK_SPEF) MODE=$$mode CORNER=$$corner $(CHECK_RUN) scripts/static_pins_report.tcl \
	        > $(CHECK_DIR)/static_pins_$${mode}_$$corner.rpt 2>&1 || { tail -3 $(CHECK_DIR)/static_pins_$${mode}_$$corner.rpt; exit 1; }; \
	done; done
	for mode in func capture; do for corner in slow fast; do \
	    $(CHECK_ENV) $(CHECK_SPEF) MODE=$$mode CORNER=$$corner FREE_TEST_MODE=1 $(CHECK_RUN) scripts/static_pins_report.tcl \
	        > $(CHECK_DIR)/static_pins_$${mode}_$${corner}_test_mode_free.rpt 2>&1 \
	        || { tail -3 $(CHECK_DIR)/static_pins_$${mode}_$${corner}_test_mode_free.rpt; exit 1; }; \
	done; done
	cat $(CHECK_DIR)/static_pins_*.rpt | grep -v "^Parasitics"

# Equivalence in test_mode 11, by sign-off's own proof with test_mode[0] held high
MODE11_CONFIG ?= signoff/ovada_mode11.toml
mode11-equiv:
	signoff run $(MODE11_CONFIG) -j $(JOBS) --only equiv --out build/signoff/$(basename $(notdir $(MODE11_CONFIG)))

# Antennas on the GDS, with the SRAMs' own metal and gates, by a stricter copy of the kit's deck
antenna-strict:
	@mkdir -p $(CHECK_DIR)
	$(PYTHON_EXE) scripts/antenna_strict.py $(CHECK_GDS) ovada_chip $(CHECK_DIR)/antenna_strict $(ANTENNA_JOBS)
	cp $(CHECK_DIR)/antenna_strict/antenna_strict.rpt $(CHECK_DIR)/antenna_strict.rpt

# TopMetal2 space beside wide lines (the kit's recommended rule TM2.bR), which sign-off doesn't show
tm2-wide-space:
	@mkdir -p $(CHECK_DIR)
	$(PYTHON_EXE) scripts/tm2_wide_space.py $(CHECK_GDS) ovada_chip $(CHECK_DIR)/tm2_wide_space.rpt

hold-buffer-check:
	@mkdir -p $(CHECK_DIR)
	$(CHECK_ENV) $(CHECK_RUN) scripts/hold_buffers.tcl | tee $(CHECK_DIR)/hold_buffers.rpt

row-fill-check:
	@mkdir -p $(CHECK_DIR)
	$(CHECK_ENV) $(CHECK_RUN) scripts/check_rows.tcl > $(CHECK_DIR)/rows.rpt 2>&1 || { tail -12 $(CHECK_DIR)/rows.rpt; exit 1; }
	tail -n 2 $(CHECK_DIR)/rows.rpt

own-checks:
	status=0; for check in floorplan-check layer-check scan-flush mbist-kit-sim four-state-reset fifo-latency clock-tree-check \
	    scanin-hold-check scan-enable-check scan-enable-cts mode11-equiv hold-buffer-check row-fill-check antenna-strict \
	    tm2-wide-space; do \
	    $(MAKE) --no-print-directory $$check || { echo "$$check FAILED"; status=1; }; \
	done; exit $$status

# Full sign-off from a clean checkout, for the released chip and for its ECO: each has a main run
# with the functional workload, a second with the shift workload for power and IR, and the own
# checks on its final netlist and database. Both layouts are built first, one stage at a time; the
# two sign-offs then run side by side, each into its own log, whose last lines are shown after.
# The ECO's sign-off runs even when the chip's fails, and make exits non-zero while any part fails.
SIGNOFF_LOGS := build/signoff_logs
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	$(MAKE) --no-print-directory $(FINAL_GDS) build/flow/6_final.v || status=1; \
	$(MAKE) --no-print-directory eco-gds $(ECO)/7_final.v $(ECO)/1_synth.v $(ECO_SRC)/design.json || status=1; \
	$(MAKE) --no-print-directory signoff-chip > $(SIGNOFF_LOGS)/chip.log 2>&1 & chip=$$!; \
	$(MAKE) --no-print-directory signoff-eco > $(SIGNOFF_LOGS)/eco.log 2>&1 & eco=$$!; \
	wait $$chip || { status=1; echo "signoff-chip FAILED"; }; \
	wait $$eco || { status=1; echo "signoff-eco FAILED"; }; \
	for part in chip eco; do echo "== $(SIGNOFF_LOGS)/$$part.log (last lines)"; \
	    grep -E "SIGNOFF|FAILED|PASS|FAIL" $(SIGNOFF_LOGS)/$$part.log | tail -n 40; done; \
	cat $(ECO)/start_base.txt || status=1; \
	exit $$status

signoff-chip: $(FINAL_GDS) build/flow/6_final.v
	status=0; \
	signoff run signoff/ovada.toml -j $(JOBS) --record --out $(SIGNOFF_OUT) || status=1; \
	signoff run signoff/ovada.toml -j $(JOBS) --only power,ir -D power_mode=shift -D power_workload=test=shift \
	    --out $(SHIFT_OUT) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

clean:
	rm -rf build/*

# Routed layout picture committed under runs/
picture: build/flow/6_final.odb
	ODB=build/flow/6_final.odb PICTURE=runs/layout.png QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/layout_picture.tcl

# Records of a finished run under runs/: the ten worst setup paths in func and capture at the slow
# corner, and the placement picture by unit. They read the run's databases and sign-off output as
# they stand and have no prerequisites, so that no stage is rebuilt for them.
RUN ?=
RECORDS_FINAL_ODB ?= $(HANDOFF_ODB)
RECORDS_PLACED_ODB ?= $(PLACED_ODB)
RECORDS_SIGNOFF ?= $(SIGNOFF_OUT)
RECORDS_DIR := build/records
RECORDS_RUN := openroad -exit -no_splash -threads 1
.PHONY: records
records:
	@test -n "$(RUN)" || { echo "Error: records needs RUN=name, for example RUN=g4"; exit 1; }
	@mkdir -p $(RECORDS_DIR)
	grep -q "\": \"$$(sha256sum < $(RECORDS_FINAL_ODB) | cut -d' ' -f1)\"" $(RECORDS_SIGNOFF)/report.json \
	    || { echo "Error: $(RECORDS_SIGNOFF) is not sign-off of $(RECORDS_FINAL_ODB)"; exit 1; }
	for mode in func capture; do \
	    FLOW_DIR=$(abspath flow) ODB=$(abspath $(RECORDS_FINAL_ODB)) MODE=$$mode \
	        SPEF=$(abspath $(RECORDS_SIGNOFF))/parasitics/$(SIGNOFF_CORNER_slow).spef \
	        SIGNOFF_REPORT=$(abspath $(RECORDS_SIGNOFF))/report.json \
	        $(RECORDS_RUN) flow/scripts/setup_report.tcl > $(RECORDS_DIR)/setup_$$mode.rpt 2>&1 \
	        || { tail -5 $(RECORDS_DIR)/setup_$$mode.rpt; exit 1; }; \
	done
	{ cat $(RECORDS_DIR)/setup_func.rpt; echo; echo; cat $(RECORDS_DIR)/setup_capture.rpt; } > runs/$(RUN)_setup_paths.txt
	ODB=$(abspath $(RECORDS_PLACED_ODB)) BOXES=$(abspath $(RECORDS_DIR))/placement_units.txt \
	    $(RECORDS_RUN) scripts/unit_picture.tcl > $(RECORDS_DIR)/placement_units.log 2>&1 \
	    || { tail -5 $(RECORDS_DIR)/placement_units.log; exit 1; }
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/unit_picture.py $(RECORDS_DIR)/placement_units.txt runs/placement.png
	tail -n 12 $(RECORDS_DIR)/placement_units.log

# IR drop reports and maps for each mode's workload, from the two sign-off runs
IR_REPORTS := $(HANDOFF)/reports
.PHONY: ir-reports
ir-reports:
	$(PYTHON_EXE) flow/scripts/ir_reports.py $(HANDOFF_DEF) signoff/ovada.limits.toml $(IR_REPORTS) \
	    func=$(SIGNOFF_OUT) shift=$(SHIFT_OUT)

# Release 1.3 ECO (the changes of releases 1.1, 1.2 and 1.3)
include eco/eco.mk
