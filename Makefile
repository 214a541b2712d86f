# ----------------------------------------------------------------------------
# Makefile  Sinope-XCOR build, flow and check targets
# ----------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DELETE_ON_ERROR:

FFT_WIDTH    ?= 14
THREADS      ?= 6
LEVEL        ?= xcor
BUILD_DIR    ?= build/$(LEVEL)
SOURCES      ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC     := constraints/xcor_func.sdc
SHIFT_SDC    := constraints/xcor_shift.sdc
SIGNOFF_CFG  ?= signoff/$(LEVEL).toml

YOSYS        ?= yosys
OPENROAD     ?= openroad -no_init -exit

export FLOW_BUILD   = $(BUILD_DIR)
export FLOW_LEVEL   = $(LEVEL)
export FLOW_THREADS = $(THREADS)
export FLOW_SOURCES = $(SOURCES)
export FFT_WIDTH

LOGS         := $(BUILD_DIR)/logs

.PHONY: flow synth floorplan pdn place cts grt route fix final check-sdc check-floorplan early image clean-flow FORCE
.PHONY: ci bench mutants coverage verify trace unit

# ============================================================================
# Content stamps
# ============================================================================

# A stage's stamp file is rewritten only when the content of its inputs or
# its settings change, so a stage is redone on content and not on dates.
# The sign-off lanes evaluate the same stamps at once, so each make writes
# its own temporary file and the stamp is replaced by a rename.
define stamp
	@mkdir -p $(@D) $(LOGS)
	@{ echo "$(2)"; sha256sum $(1); } > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

# Each stage's stamp holds only the settings of its own sections
settings = $(shell python3 scripts/flow_settings.py $(1) | sha256sum | cut -c1-16)

# ============================================================================
# Flow
# ============================================================================

flow: place check-sdc check-floorplan

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb
cts: $(BUILD_DIR)/5_cts.odb
grt: $(BUILD_DIR)/6_grt.odb
route: $(BUILD_DIR)/7_route.odb
fix: $(BUILD_DIR)/7_fix.odb
final: $(BUILD_DIR)/8_final.odb

$(BUILD_DIR)/synth.stamp: FORCE
	$(call stamp,$(SOURCES) flow/synth.tcl,FFT_WIDTH=$(FFT_WIDTH) FLOW_TOP=$(FLOW_TOP) $(SOURCES) $(call settings,Synthesis))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/synth.stamp
	$(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; false; }
	@cat $(BUILD_DIR)/reports/synth_stat_logic.txt | grep -E "cells$$|Chip area" || true

$(BUILD_DIR)/floorplan.stamp: $(BUILD_DIR)/1_synth.v FORCE
	$(call stamp,$< flow/floorplan.tcl,$(call settings,Floorplan))

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/floorplan.stamp
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || { tail -20 $(LOGS)/2_floorplan.log; false; }
	@cat $(BUILD_DIR)/reports/floorplan.txt

$(BUILD_DIR)/pdn.stamp: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call stamp,$< flow/pdn.tcl,$(call settings,Floorplan "Power grid"))

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/pdn.stamp
	$(OPENROAD) flow/pdn.tcl > $(LOGS)/3_pdn.log 2>&1 || { tail -20 $(LOGS)/3_pdn.log; false; }

$(BUILD_DIR)/place.stamp: $(BUILD_DIR)/3_pdn.odb FORCE
	$(call stamp,$< flow/place.tcl flow/spares.tcl flow/scan.tcl flow/rc.tcl $(FUNC_SDC),$(call settings,Floorplan Scan "Spare cells" Placement))

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/place.stamp
	FLOW_SDC=$(FUNC_SDC) $(OPENROAD) flow/place.tcl > $(LOGS)/4_place.log 2>&1 || { tail -20 $(LOGS)/4_place.log; false; }
	@cat $(BUILD_DIR)/reports/place_summary.txt

$(BUILD_DIR)/cts.stamp: $(BUILD_DIR)/4_place.odb FORCE
	$(call stamp,$< flow/cts.tcl flow/rc.tcl $(FUNC_SDC),$(call settings,Floorplan "Clock tree" "Timing repair"))

$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/cts.stamp
	FLOW_SDC=$(FUNC_SDC) $(OPENROAD) flow/cts.tcl > $(LOGS)/5_cts.log 2>&1 || { tail -20 $(LOGS)/5_cts.log; false; }
	@cat $(BUILD_DIR)/reports/cts_summary.txt

$(BUILD_DIR)/grt.stamp: $(BUILD_DIR)/5_cts.odb FORCE
	$(call stamp,$< flow/grt.tcl flow/diodes.tcl flow/rc.tcl flow/summary.tcl $(FUNC_SDC),$(call settings,Floorplan "Clock tree" Routing "Timing repair"))

$(BUILD_DIR)/6_grt.odb: $(BUILD_DIR)/grt.stamp
	FLOW_SDC=$(FUNC_SDC) $(OPENROAD) flow/grt.tcl > $(LOGS)/6_grt.log 2>&1 || { tail -20 $(LOGS)/6_grt.log; false; }
	@cat $(BUILD_DIR)/reports/grt_summary.txt

$(BUILD_DIR)/route.stamp: $(BUILD_DIR)/6_grt.odb FORCE
	$(call stamp,$< flow/route.tcl,$(call settings,Floorplan Routing))

$(BUILD_DIR)/7_route.odb: $(BUILD_DIR)/route.stamp
	$(OPENROAD) flow/route.tcl > $(LOGS)/7_route.log 2>&1 || { tail -20 $(LOGS)/7_route.log; false; }
	@cat $(BUILD_DIR)/reports/route_summary.txt

# Timing ECO on the routed database, judged on sign-off's scaled parasitics
$(BUILD_DIR)/fix.stamp: $(BUILD_DIR)/7_route.odb FORCE
	$(call stamp,$< flow/fix.tcl flow/diodes.tcl flow/fix_route.tcl flow/clock_report.tcl flow/corner.tcl flow/corner_libs.tcl flow/reroute.tcl flow/extract.tcl flow/extract_copy.tcl flow/summary.tcl flow/rc.tcl $(FUNC_SDC),$(call settings,Floorplan Routing "Timing repair" "Routed repair"))

# Each round checks and repairs in one session and routes in the next; the
# round that finds nothing to repair, or the last, writes the database
FIX_SESSIONS ?= 4

$(BUILD_DIR)/7_fix.odb: $(BUILD_DIR)/fix.stamp
	rm -f $@ $(BUILD_DIR)/7_fix_state.tcl $(BUILD_DIR)/7_fix_edit* $(BUILD_DIR)/7_fix_routed* $(BUILD_DIR)/reports/fix_drc.rpt
	for round in $$(seq $(FIX_SESSIONS)); do \
	  FLOW_SDC=$(FUNC_SDC) FLOW_FIX_ROUND=$$round $(OPENROAD) flow/fix.tcl > $(LOGS)/7_fix_$$round.log 2>&1 \
	    || { tail -20 $(LOGS)/7_fix_$$round.log; exit 1; }; \
	  test -f $@ && break; \
	  FLOW_FIX_ROUND=$$round $(OPENROAD) flow/fix_route.tcl > $(LOGS)/7_fix_route_$$round.log 2>&1 \
	    || { tail -20 $(LOGS)/7_fix_route_$$round.log; exit 1; }; \
	done; \
	test -f $@ || { echo "fix: no database after $(FIX_SESSIONS) rounds"; exit 1; }
	@cat $(BUILD_DIR)/reports/fix_summary.txt

$(BUILD_DIR)/final.stamp: $(BUILD_DIR)/7_fix.odb FORCE
	$(call stamp,$< flow/final.tcl flow/diodes.tcl flow/extract.tcl flow/summary.tcl $(FUNC_SDC),$(call settings,Floorplan Routing "Timing repair"))

$(BUILD_DIR)/8_final.odb: $(BUILD_DIR)/final.stamp
	FLOW_SDC=$(FUNC_SDC) $(OPENROAD) flow/final.tcl > $(LOGS)/8_final.log 2>&1 || { tail -20 $(LOGS)/8_final.log; false; }
	@cat $(BUILD_DIR)/reports/final_summary.txt

# ============================================================================
# Checks
# ============================================================================

check-sdc: $(BUILD_DIR)/check_sdc.done

$(BUILD_DIR)/check_sdc.stamp: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call stamp,$< flow/check_sdc.tcl $(FUNC_SDC) $(SHIFT_SDC),$(call settings,Floorplan))

$(BUILD_DIR)/check_sdc.done: $(BUILD_DIR)/check_sdc.stamp
	FLOW_SDC=$(FUNC_SDC) $(OPENROAD) flow/check_sdc.tcl > $(LOGS)/check_sdc_func.log 2>&1 || { tail -20 $(LOGS)/check_sdc_func.log; false; }
	FLOW_SDC=$(SHIFT_SDC) $(OPENROAD) flow/check_sdc.tcl > $(LOGS)/check_sdc_shift.log 2>&1 || { tail -20 $(LOGS)/check_sdc_shift.log; false; }
	@touch $@

check-floorplan: $(BUILD_DIR)/4_place.odb
	openroad -python -exit scripts/check_floorplan.py $(BUILD_DIR)

# Constraints and taps of the placed design against the sign-off limits
early: $(BUILD_DIR)/4_place.odb
	signoff run $(SIGNOFF_CFG) --early $< --out $(BUILD_DIR)/early

# Final layout, and the small copy that the README shows
image: $(BUILD_DIR)/8_final.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl > $(LOGS)/image.log 2>&1 || { tail -20 $(LOGS)/image.log; false; }
	convert $(BUILD_DIR)/reports/final.png -resize 480x -colors 16 doc/layout.png

# Congestion map of a database after a fresh global route, and the cell
# density of the middle column and the north bands
.PHONY: congestion density

CONGESTION_ODB ?= $(BUILD_DIR)/6_grt.odb

congestion: $(CONGESTION_ODB)
	FLOW_ODB=$(CONGESTION_ODB) FLOW_IMAGE=$(BUILD_DIR)/reports/congestion.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -exit flow/congestion.tcl > $(LOGS)/congestion.log 2>&1 || { tail -20 $(LOGS)/congestion.log; false; }

density:
	openroad -python -exit scripts/region_density.py $(BUILD_DIR) $(notdir $(wildcard $(BUILD_DIR)/4_place.odb $(BUILD_DIR)/6_grt.odb $(BUILD_DIR)/8_final.odb))

clean-flow:
	rm -rf $(BUILD_DIR)

FORCE:

# ============================================================================
# Hand-off views
# ============================================================================

.PHONY: gds views clock-report feed-points

FINAL_ODB    ?= $(BUILD_DIR)/8_final.odb
CLOCK_ODB    ?= $(FINAL_ODB)
PYTHON_EXE   ?= python3
VIEW_CORNERS := slow typ fast
VIEW_DIR     := $(BUILD_DIR)/views

gds: $(BUILD_DIR)/8_final.gds

$(BUILD_DIR)/gds.stamp: $(FINAL_ODB) FORCE
	$(call stamp,$< flow/gds.tcl flow/gds.py,FINAL_ODB=$(FINAL_ODB) $(call settings))

$(BUILD_DIR)/8_final.gds: $(BUILD_DIR)/gds.stamp
	FLOW_ODB=$(FINAL_ODB) $(OPENROAD) flow/gds.tcl > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; false; }
	$(PYTHON_EXE) flow/gds.py --def $(BUILD_DIR)/gds/8_final.def $@ 2>&1 | tee -a $(LOGS)/gds.log

# Antenna ratios of the GDS with each diode and driver counted from the
# layer that joins it, which the sign-off command does not measure
.PHONY: antenna-strict antenna-strict-eco

ANTENNA_GDS     ?= $(BUILD_DIR)/8_final.gds
ANTENNA_THREADS ?= 4

antenna-strict: $(ANTENNA_GDS)
	python3 scripts/antenna_strict.py --gds $(ANTENNA_GDS) --work $(BUILD_DIR)/antenna --threads $(ANTENNA_THREADS)

# Timing views one corner a session, each on its own corner's parasitics,
# and constraints by mode and corner that stand alone. Then every port's
# slack under the views' constraints in sta is compared with the project's
# constraints on the final database, and all the views are read back.
VIEW_MODES   := func shift
VIEW_SCRIPTS := flow/views.tcl flow/views_check.tcl flow/views_sdc.tcl flow/corner.tcl flow/corner_libs.tcl scripts/handoff_sdc.py

views: $(VIEW_DIR)/views.done

$(BUILD_DIR)/views.stamp: $(FINAL_ODB) FORCE
	$(call stamp,$< $(VIEW_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC),FINAL_ODB=$(FINAL_ODB) $(call settings,Floorplan Routing))

$(VIEW_DIR)/views.done: $(BUILD_DIR)/views.stamp
	rm -rf $(VIEW_DIR) $(BUILD_DIR)/views_check
	@mkdir -p $(VIEW_DIR)
	for corner in $(VIEW_CORNERS); do \
	  FLOW_CORNER=$$corner FLOW_ODB=$(FINAL_ODB) FLOW_SDC=$(FUNC_SDC) $(OPENROAD) flow/views.tcl \
	    > $(LOGS)/views_$$corner.log 2>&1 || { tail -20 $(LOGS)/views_$$corner.log; exit 1; }; \
	  for mode in $(VIEW_MODES); do \
	    python3 scripts/handoff_sdc.py --sdc constraints/xcor_$$mode.sdc --corner $$corner \
	      --clocks $(BUILD_DIR)/views_clocks_$$corner.txt --out $(VIEW_DIR)/xcor_$${mode}_$$corner.sdc || exit 1; \
	  done; \
	done
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	  sessions=; \
	  for mode in $(VIEW_MODES); do \
	    log=$(LOGS)/views_sdc_$${mode}_$$corner; \
	    FLOW_SIDE=flow FLOW_CORNER=$$corner FLOW_MODE=$$mode FLOW_ODB=$(FINAL_ODB) \
	      $(OPENROAD) flow/views_sdc.tcl > $$log.flow.log 2>&1 & sessions="$$sessions $$!:$$log.flow.log"; \
	    FLOW_SIDE=views FLOW_CORNER=$$corner FLOW_MODE=$$mode \
	      sta -no_init -no_splash -exit flow/views_sdc.tcl > $$log.views.log 2>&1 & sessions="$$sessions $$!:$$log.views.log"; \
	  done; \
	  for session in $$sessions; do \
	    wait $${session%%:*} || { status=1; tail -5 $${session#*:}; }; \
	  done; \
	  if grep -E "^(Warning|Error)" $(LOGS)/views_sdc_*_$$corner.views.log; then status=1; fi; \
	done; \
	test $$status -eq 0
	FLOW_ODB=$(FINAL_ODB) $(OPENROAD) flow/views_check.tcl 2>&1 | tee $(LOGS)/views_check.log
	@touch $@

# Clock arrivals at registers and macros, one session a corner. The
# compact derivative keeps every macro lead 20 ps inside its window.
CLOCK_MARGIN ?= $(if $(filter xcor_compact,$(LEVEL)),0.02,0)

clock-report: $(CLOCK_ODB)
	@mkdir -p $(LOGS) $(BUILD_DIR)/reports
	rm -f $(BUILD_DIR)/reports/clock_*.txt
	for corner in $(VIEW_CORNERS); do \
	  FLOW_CORNER=$$corner FLOW_ODB=$(CLOCK_ODB) FLOW_SDC=$(FUNC_SDC) $(OPENROAD) flow/clock_report.tcl \
	    > $(LOGS)/clock_$$corner.log 2>&1 || { tail -20 $(LOGS)/clock_$$corner.log; exit 1; }; \
	done
	python3 scripts/clock_report.py $(BUILD_DIR)/reports --margin $(CLOCK_MARGIN)

# Feed points of the IR-drop run, from the block's TopMetal1 straps
POWER_TOML   ?= signoff/$(LEVEL)_power.toml

feed-points: $(FINAL_ODB)
	openroad -python -exit scripts/feed_points.py $(FINAL_ODB) $(POWER_TOML)

# ============================================================================
# Verification
# ============================================================================

SIGNOFF_OUT  ?= build/signoff

# Testbench on the RTL, judged by the sign-off command
bench:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/coverage

# Landing check of the testbench: bench, coverage and mutants in one run
verify:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/verify

# Issue and hold trace of every bench run against the cycle model
trace:
	python3 scripts/trace_compare.py --config design.json --work build/trace

# Four-state reset check of the RTL under Icarus
RESET_WORK   ?= build/reset/$(LEVEL)

.PHONY: reset-check scan-sim

reset-check:
	python3 scripts/reset_check.py --work $(RESET_WORK)

# Asynchronous reset of every flop against its clock domain
RESET_NETLIST ?= $(BUILD_DIR)/1_synth.v

.PHONY: reset-domains

reset-domains: $(RESET_NETLIST)
	python3 scripts/reset_domains.py --netlist $(RESET_NETLIST)

# Shift through every scan chain of a stitched netlist
SCAN_NETLIST ?= $(BUILD_DIR)/8_final.v
SCAN_CHAINS  ?= $(BUILD_DIR)/reports/scan_chains.tsv
SCAN_WORK    ?= build/scan/$(LEVEL)

scan-sim:
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(SCAN_WORK)

# Unit benches against the model
unit:
	python3 tests/unit/fft_run.py --work build/unit/fft
	python3 tests/unit/rot_check.py --build build/unit/rot
	python3 tests/unit/comb_check.py --build build/unit/comb
	python3 tests/unit/det_check.py --build build/unit/det
	python3 tests/unit/top_smoke.py --out build/unit/top
	python3 tests/unit/owner_check.py --build build/unit/owner

# ============================================================================
# Landing checks
# ============================================================================

CI_STEPS     ?= verify reset-check reset-domains trace unit flow early

# The compact derivative is placed, checked against its floorplan and judged
# early beside the other steps, in a folder of its own
CI_COMPACT   ?= flow early
CI_LOG       ?= build/ci

ci:
	@mkdir -p $(CI_LOG); \
	$(MAKE) --no-print-directory $(CI_COMPACT) $(COMPACT_MAKE) > $(CI_LOG)/compact.log 2>&1 & \
	compact=$$!; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: running $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED"; \
	  fi; \
	done; \
	echo "ci: waiting for the compact derivative ($(CI_COMPACT))"; \
	if wait $$compact; then \
	  passed=$$((passed + 1)); echo "ci: compact derivative passed"; \
	else \
	  failed=$$((failed + 1)); echo "ci: compact derivative FAILED"; \
	fi; \
	tail -n 60 $(CI_LOG)/compact.log; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ============================================================================
# Sign-off
# ============================================================================

# The sign-off command on the final layout, then the project's own checks.
# Revision A's flow serves both revisions, and the compact derivative has a
# flow of its own, so the two flows run side by side. Revision A's and
# revision B's steps then run in two lanes once revision A is built, and the
# derivative's steps in a third once it is built. Each lane takes its steps
# in turn, and the target fails if any step failed.
SIGNOFF_PREP   ?= $(BUILD_DIR)/8_final.odb $(BUILD_DIR)/8_final.gds
SIGNOFF_LANE_A ?= signoff-run scan-sim reset-check reset-domains clock-report trace views antenna-strict
SIGNOFF_LANE_B ?= signoff-run-eco scan-sim-eco reset-check-eco reset-domains-eco clock-report-eco trace-revb views-eco antenna-strict-eco
SIGNOFF_LANE_C ?= signoff-run scan-sim reset-check reset-domains clock-report check-floorplan views antenna-strict

# The derivative's level, build folder and thread count in its lane
COMPACT_DIR     ?= build/xcor_compact
COMPACT_THREADS ?= 6
COMPACT_MAKE     = LEVEL=xcor_compact BUILD_DIR=$(COMPACT_DIR) THREADS=$(COMPACT_THREADS)
COMPACT_PREP    ?= $(COMPACT_DIR)/8_final.odb $(COMPACT_DIR)/8_final.gds

.PHONY: signoff signoff-run

# Cores of each sign-off run; the three lanes of make signoff run side by side
SIGNOFF_JOBS ?= 5

signoff-run: $(BUILD_DIR)/8_final.odb $(BUILD_DIR)/8_final.gds
	signoff run $(SIGNOFF_CFG) -j $(SIGNOFF_JOBS) -D build=$(BUILD_DIR) --out $(SIGNOFF_OUT)/$(LEVEL)

# Revision B: the ECO on revision A's final database, its reference netlist
# and the patched sources that its bench and proofs read
.PHONY: signoff-run-eco scan-sim-eco reset-check-eco reset-domains-eco clock-report-eco

signoff-run-eco: eco-gds eco-synth
	signoff run signoff/xcor_eco.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD_DIR) -D eco=$(ECO_DIR) --out $(SIGNOFF_OUT)/xcor_eco

scan-sim-eco: eco
	python3 scripts/scan_shift.py --netlist $(ECO_DIR)/8_final.v --chains $(SCAN_CHAINS) --work $(SCAN_WORK)_eco

reset-check-eco: revb-src
	python3 scripts/reset_check.py --config $(REVB_CONFIG) --bench $(REVB_DIR)/src/tests/reset/xcor_reset_tb.sv --work $(RESET_WORK)_eco

reset-domains-eco: eco-synth
	python3 scripts/reset_domains.py --netlist $(ECO_DIR)/1_synth.v --config $(REVB_CONFIG)

clock-report-eco: eco
	$(MAKE) --no-print-directory -o $(ECO_DIR)/8_final.odb clock-report BUILD_DIR=$(ECO_DIR) CLOCK_ODB=$(ECO_DIR)/8_final.odb

# Picture of the area that the ECO changed
.PHONY: eco-image

eco-image: eco
	FLOW_ECO=$(ECO_DIR) openroad -python -exit flow/eco_image.py

antenna-strict-eco: eco-gds
	$(MAKE) --no-print-directory -o $(ECO_DIR)/8_final.gds antenna-strict BUILD_DIR=$(ECO_DIR) ANTENNA_GDS=$(ECO_DIR)/8_final.gds

# Hand-off views of revision B, built like revision A's
.PHONY: views-eco

views-eco: eco
	$(MAKE) --no-print-directory -o $(ECO_DIR)/8_final.odb views BUILD_DIR=$(ECO_DIR) FINAL_ODB=$(ECO_DIR)/8_final.odb

signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@lane() { \
	  name=$$1; shift; \
	  for step in "$$@"; do \
	    echo "signoff: lane $$name running $$step"; \
	    if $(MAKE) --no-print-directory $$step $$lane_args >> $(SIGNOFF_OUT)/lane_$$name.log 2>&1; then \
	      echo "signoff: $$step passed" | tee -a $(SIGNOFF_OUT)/lane_$$name.result; \
	    else \
	      echo "signoff: $$step FAILED" | tee -a $(SIGNOFF_OUT)/lane_$$name.result; \
	    fi; \
	  done; \
	}; \
	flow() { \
	  name=$$1; shift; \
	  echo "signoff: building $$name"; \
	  if $(MAKE) --no-print-directory "$$@" > $(SIGNOFF_OUT)/flow_$$name.log 2>&1; then \
	    echo "signoff: flow $$name passed" | tee -a $(SIGNOFF_OUT)/lane_$$name.result; \
	  else \
	    echo "signoff: flow $$name FAILED" | tee -a $(SIGNOFF_OUT)/lane_$$name.result; \
	    return 1; \
	  fi; \
	}; \
	rm -f $(SIGNOFF_OUT)/lane_*.log $(SIGNOFF_OUT)/lane_*.result $(SIGNOFF_OUT)/flow_*.log; \
	{ \
	  if flow a $(SIGNOFF_PREP); then \
	    lane_args= lane a $(SIGNOFF_LANE_A) & \
	    lane_args= lane b $(SIGNOFF_LANE_B) & \
	    wait; \
	  fi; \
	} & \
	{ \
	  if flow c $(COMPACT_MAKE) $(COMPACT_PREP); then \
	    lane_args="$(COMPACT_MAKE)" lane c $(SIGNOFF_LANE_C); \
	  fi; \
	} & \
	wait; \
	passed=$$(cat $(SIGNOFF_OUT)/lane_*.result | grep -c " passed$$"); \
	failed=$$(cat $(SIGNOFF_OUT)/lane_*.result | grep -c " FAILED$$"); \
	steps=$$(echo flow-a flow-c $(SIGNOFF_LANE_A) $(SIGNOFF_LANE_B) $(SIGNOFF_LANE_C) | wc -w); \
	echo "signoff: $$passed passed, $$failed failed of $$steps steps (logs in $(SIGNOFF_OUT))"; \
	test $$failed -eq 0 -a $$passed -eq $$steps

# ============================================================================
# Revision B
# ============================================================================

# The early-exit ECO changes a copy of the sources by the patches in eco/,
# applied in name order, so rtl/ and tb/ still build revision A. The copy
# must stay at build/revb, where eco/design.json names its files.
REVB_DIR     ?= build/revb
REVB_CONFIG  ?= eco/design.json
REVB_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: revb-src trace-revb

revb-src:
	rm -rf $(REVB_DIR)/src
	mkdir -p $(REVB_DIR)/src
	cp -r rtl tb tests $(REVB_DIR)/src/
	for patch in $(REVB_PATCHES); do \
	  echo "revb-src: $$patch"; \
	  patch -p1 -d $(REVB_DIR)/src --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    < $$patch || { rm -rf $(REVB_DIR)/src; exit 1; }; \
	done

# Issue and hold trace of every revision B bench run, with each early-exit
# comparison and the first cycle of the exit stop
trace-revb: revb-src
	python3 scripts/trace_compare.py --config $(REVB_CONFIG) --monitor $(REVB_DIR)/src/tb/xcor_trace_mon.sv $(REVB_DIR)/src/tb/xcor_exit_mon.sv \
	  --early-exit --work $(REVB_DIR)/trace

# Revision B layout, made by hand on revision A's final database
ECO_DIR      ?= build/xcor_eco
ECO_SOURCES   = $(shell python3 -c 'import json; print(" ".join("$(REVB_DIR)/src/" + name for name in json.load(open("design.json"))["files"]))')

.PHONY: eco eco-synth eco-gds fingerprint

# The sub-makes below run with BUILD_DIR set to the ECO folder, where these
# rules would replace the ones of revision A's final stage
ifneq ($(ECO_DIR),$(BUILD_DIR))
eco: $(ECO_DIR)/8_final.odb

$(ECO_DIR)/eco.stamp: $(BUILD_DIR)/8_final.odb FORCE
	$(call stamp,$< flow/eco.tcl flow/eco_route.tcl flow/diodes.tcl eco/xcor_revb_eco.v flow/reroute.tcl flow/extract.tcl flow/summary.tcl flow/rc.tcl $(FUNC_SDC),$(call settings,Synthesis Routing "Timing repair"))

$(ECO_DIR)/8_final.odb: $(ECO_DIR)/eco.stamp
	@mkdir -p $(ECO_DIR)/logs
	FLOW_ECO=$(ECO_DIR) FLOW_SDC=$(FUNC_SDC) $(OPENROAD) flow/eco.tcl > $(ECO_DIR)/logs/eco.log 2>&1 || { tail -20 $(ECO_DIR)/logs/eco.log; false; }
	FLOW_ECO=$(ECO_DIR) FLOW_SDC=$(FUNC_SDC) $(OPENROAD) flow/eco_route.tcl > $(ECO_DIR)/logs/eco_route.log 2>&1 || { tail -20 $(ECO_DIR)/logs/eco_route.log; false; }
	@cat $(ECO_DIR)/reports/eco_summary.txt
endif

# Content fingerprints of both revisions' final databases
fingerprint:
	openroad -python -exit scripts/db_fingerprint.py $(BUILD_DIR)/8_final.odb
	openroad -python -exit scripts/db_fingerprint.py $(ECO_DIR)/8_final.odb

# Reference netlist of the equivalence proof, from the patched sources
eco-synth: revb-src
	$(MAKE) --no-print-directory synth BUILD_DIR=$(ECO_DIR) SOURCES="$(ECO_SOURCES)"

# The database is taken as it stands, so that the sub-make never looks for
# revision A's earlier stages in the ECO folder
eco-gds: eco
	$(MAKE) --no-print-directory -o $(ECO_DIR)/8_final.odb gds BUILD_DIR=$(ECO_DIR) FINAL_ODB=$(ECO_DIR)/8_final.odb
