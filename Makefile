# ----------------------------------------------------------------------------
# Makefile  Sinope-XCOR build, flow and check targets
# ----------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DELETE_ON_ERROR:

FFT_WIDTH    ?= 14
THREADS      ?= 6
BUILD_DIR    ?= build/xcor
SOURCES      ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC     := constraints/xcor_func.sdc
SHIFT_SDC    := constraints/xcor_shift.sdc
SIGNOFF_CFG  := signoff/xcor.toml

YOSYS        ?= yosys
OPENROAD     ?= openroad -no_init -exit

export FLOW_BUILD   = $(BUILD_DIR)
export FLOW_THREADS = $(THREADS)
export FLOW_SOURCES = $(SOURCES)
export FFT_WIDTH

LOGS         := $(BUILD_DIR)/logs

.PHONY: flow synth floorplan pdn place check-sdc check-floorplan early image clean-flow FORCE
.PHONY: ci bench mutants trace unit

# ============================================================================
# Content stamps
# ============================================================================

# A stage's stamp file is rewritten only when the content of its inputs or
# its settings change, so a stage is redone on content and not on dates.
define stamp
	@mkdir -p $(@D) $(LOGS)
	@{ echo "$(2)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_COMMON  := flow/config.tcl

# ============================================================================
# Flow through placement
# ============================================================================

flow: place check-sdc check-floorplan

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb

$(BUILD_DIR)/synth.stamp: FORCE
	$(call stamp,$(SOURCES) flow/synth.tcl $(FLOW_COMMON),FFT_WIDTH=$(FFT_WIDTH) FLOW_TOP=$(FLOW_TOP) $(SOURCES))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/synth.stamp
	$(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; false; }
	@cat $(BUILD_DIR)/reports/synth_stat_logic.txt | grep -E "cells$$|Chip area" || true

$(BUILD_DIR)/floorplan.stamp: $(BUILD_DIR)/1_synth.v FORCE
	$(call stamp,$< flow/floorplan.tcl $(FLOW_COMMON))

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/floorplan.stamp
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || { tail -20 $(LOGS)/2_floorplan.log; false; }
	@cat $(BUILD_DIR)/reports/floorplan.txt

$(BUILD_DIR)/pdn.stamp: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call stamp,$< flow/pdn.tcl $(FLOW_COMMON))

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/pdn.stamp
	$(OPENROAD) flow/pdn.tcl > $(LOGS)/3_pdn.log 2>&1 || { tail -20 $(LOGS)/3_pdn.log; false; }

$(BUILD_DIR)/place.stamp: $(BUILD_DIR)/3_pdn.odb FORCE
	$(call stamp,$< flow/place.tcl $(FUNC_SDC) $(FLOW_COMMON))

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/place.stamp
	FLOW_SDC=$(FUNC_SDC) $(OPENROAD) flow/place.tcl > $(LOGS)/4_place.log 2>&1 || { tail -20 $(LOGS)/4_place.log; false; }
	@cat $(BUILD_DIR)/reports/place_summary.txt

# ============================================================================
# Checks
# ============================================================================

check-sdc: $(BUILD_DIR)/check_sdc.done

$(BUILD_DIR)/check_sdc.stamp: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call stamp,$< flow/check_sdc.tcl $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_COMMON))

$(BUILD_DIR)/check_sdc.done: $(BUILD_DIR)/check_sdc.stamp
	FLOW_SDC=$(FUNC_SDC) $(OPENROAD) flow/check_sdc.tcl > $(LOGS)/check_sdc_func.log 2>&1 || { tail -20 $(LOGS)/check_sdc_func.log; false; }
	FLOW_SDC=$(SHIFT_SDC) $(OPENROAD) flow/check_sdc.tcl > $(LOGS)/check_sdc_shift.log 2>&1 || { tail -20 $(LOGS)/check_sdc_shift.log; false; }
	@touch $@

check-floorplan: $(BUILD_DIR)/4_place.odb
	openroad -python -exit scripts/check_floorplan.py $(BUILD_DIR)

# Constraints and taps of the placed design against the sign-off limits
early: $(BUILD_DIR)/4_place.odb
	signoff run $(SIGNOFF_CFG) --early $< --out $(BUILD_DIR)/early

# Placed layout, and the small copy that the README shows
image: $(BUILD_DIR)/4_place.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl > $(LOGS)/image.log 2>&1 || { tail -20 $(LOGS)/image.log; false; }
	convert $(BUILD_DIR)/reports/place.png -resize 480x -colors 16 doc/layout.png

clean-flow:
	rm -rf $(BUILD_DIR)

FORCE:

# ============================================================================
# Verification
# ============================================================================

SIGNOFF_OUT  ?= build/signoff

# Testbench on the RTL, judged by the sign-off command
bench:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/mutants

# Issue and hold trace of every bench run against the cycle model
trace:
	python3 scripts/trace_compare.py --config design.json --work build/trace

# Unit benches against the model
unit:
	python3 tests/unit/fft_run.py --work build/unit/fft
	python3 tests/unit/rot_check.py --build build/unit/rot
	python3 tests/unit/comb_check.py --build build/unit/comb
	python3 tests/unit/det_check.py --build build/unit/det
	python3 tests/unit/top_smoke.py --out build/unit/top

# ============================================================================
# Landing checks
# ============================================================================

CI_STEPS     ?= mutants trace unit flow early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: running $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED"; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
