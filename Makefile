# ----------------------------------------------------------------------------
# Makefile : build, test and sign-off targets
# ----------------------------------------------------------------------------

SHELL := /bin/bash

CONFIG     := signoff/beauly_chip.toml
PYTHON_EXE ?= python3
CORES      := 4
RESULTS    := build/flow/results/ihp-sg13g2/beauly_chip/base
PLACED     := $(RESULTS)/3_place.odb
KIT        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ADC        := ip/beauly_adc
RTL        := $(sort $(wildcard rtl/*.sv))
UNIT_RUNS  := $(sort $(wildcard tests/unit/*/run.sh))
UNITS      := $(patsubst tests/unit/%/run.sh,%,$(UNIT_RUNS))
OWN_CHECKS := fourstate scan-shift floorplan-figures keepout analog-straps pad-list clock-tree converter-timing \
              ir-converter ring-chain
BAD_INPUTS := $(addsuffix -bad,$(OWN_CHECKS))

.PHONY: all rtl-lint unit bench cases model synth floorplan place cts grt route route-end eco finish final early \
        check-place check-floorplan signoff-bench signoff own-checks bad-inputs ci clean \
        extract handoff views converter-views converter-timing-corner-bad ir-converter-bad-synthetic \
        converter-pins seal-fill-bad grt-gate-bad $(OWN_CHECKS) $(BAD_INPUTS) $(addprefix unit-,$(UNITS))

all: rtl-lint unit bench

# ----------------------------------------------------------------------------
# RTL and benches
# ----------------------------------------------------------------------------

# Kit cells, macros and pads stand as black boxes from their Liberty
LINT_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
             $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
             $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
             $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib \
             $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
             $(ADC)/beauly_adc_typ.lib

rtl-lint:
	mkdir -p build/lint
	yosys -q -l build/lint/yosys.log -p "$(foreach lib,$(LINT_LIBS),read_liberty -lib $(lib);) \
	  read_slang --top beauly_chip $(RTL); hierarchy -check -top beauly_chip; check -assert"

unit: $(addprefix unit-,$(UNITS))

$(addprefix unit-,$(UNITS)): unit-%:
	bash tests/unit/$*/run.sh

bench:
	bash tb/run_bench.sh

cases:
	python3 tests/cases/gen_cases.py

# Model checking runs for minutes, so it stays outside CI
model:
	$(MAKE) -C model/murphi

# ----------------------------------------------------------------------------
# Layout flow
# ----------------------------------------------------------------------------
synth floorplan place cts grt route route-end eco finish final check-place check-floorplan:
	$(MAKE) -f flow/flow.mk $@

# ----------------------------------------------------------------------------
# Sign-off in CI
# ----------------------------------------------------------------------------

BENCH_CHECKS := lock,design,bench,mutants,coverage

signoff-bench:
	signoff run $(CONFIG) --only $(BENCH_CHECKS) -j $(CORES) --out build/signoff/ci_bench

early: place
	signoff run $(CONFIG) --early $(PLACED) -j $(CORES)

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# Each check has a bad input that it must fail on (tests/cases/ under its name).
# The database checks take the final database unless LAYOUT_DB names another.
LAYOUT_DB     ?= $(RESULTS)/6_final.odb
PAD_LIST      ?= build/checks/pad_list.rst
SIGNOFF_OUT   := build/signoff/beauly_chip
SIGNOFF_CORES := 12
CHECKS        := build/checks

own-checks: $(OWN_CHECKS)

bad-inputs: $(BAD_INPUTS)

# No control output may be unknown after reset
fourstate:
	bash scripts/fourstate/run.sh

fourstate-bad:
	! bash scripts/fourstate/run.sh --bad

# Every chain shifts its own length in test mode
scan-shift:
	scripts/scan/run.sh $(LAYOUT_DB) $(CHECKS)/scan

# The damaged copy breaks each of the four chains once
scan-shift-bad:
	mkdir -p $(CHECKS)
	SCAN_DATABASE=$(LAYOUT_DB) SCAN_DAMAGED=$(CHECKS)/scan_damaged.odb \
	  openroad -exit -no_init -threads 2 tests/cases/scan/damage.tcl
	! scripts/scan/run.sh $(CHECKS)/scan_damaged.odb $(CHECKS)/scan_bad
	grep -q '^SCAN FAIL (4 failures)' $(CHECKS)/scan_bad/report.txt

# Starting utilization is judged on the placed database
floorplan-figures:
	scripts/layout/floorplan_figures.tcl $(PLACED) flow/floorplan.mk

floorplan-figures-bad:
	mkdir -p $(CHECKS)
	tests/cases/floorplan_figures/make_bad_floorplan_figures.tcl $(PLACED) flow/floorplan.mk \
	  $(CHECKS)/bad_figures.odb $(CHECKS)/bad_figures.mk
	! scripts/layout/floorplan_figures.tcl $(CHECKS)/bad_figures.odb $(CHECKS)/bad_figures.mk

keepout:
	scripts/layout/keepout.tcl $(LAYOUT_DB)

keepout-bad:
	mkdir -p $(CHECKS)
	tests/cases/keepout/make_bad_keepout.tcl $(LAYOUT_DB) $(CHECKS)/bad_keepout.odb
	! scripts/layout/keepout.tcl $(CHECKS)/bad_keepout.odb

# Each analog net's strap joins its bond pad to its converter pin
analog-straps:
	scripts/layout/analog_straps.tcl $(LAYOUT_DB)

# The bad copy must fail on exactly the straps that it breaks
analog-straps-bad:
	mkdir -p $(CHECKS)
	tests/cases/analog_straps/make_bad_analog_straps.tcl $(LAYOUT_DB) $(CHECKS)/bad_analog_straps.odb
	! scripts/layout/analog_straps.tcl $(CHECKS)/bad_analog_straps.odb > $(CHECKS)/bad_analog_straps.log
	diff <(sed -n 's/^FAIL \([^ ]*\) .*/\1/p' $(CHECKS)/bad_analog_straps.log | sort) \
	  <(sort tests/cases/analog_straps/bad_analog_straps.expected)

pad-list:
	mkdir -p $(CHECKS)
	scripts/layout/pad_list.tcl $(LAYOUT_DB) doc/spec_floorplan.rst $(PAD_LIST)

# The bad copy must fail on exactly the items that it breaks
pad-list-bad:
	mkdir -p $(CHECKS)
	tests/cases/pad_list/make_bad_pad_list.tcl $(LAYOUT_DB) $(CHECKS)/bad_pads.odb
	! scripts/layout/pad_list.tcl $(CHECKS)/bad_pads.odb doc/spec_floorplan.rst $(CHECKS)/bad_pads.rst \
	  > $(CHECKS)/bad_pads.log
	diff <(sed -n 's/^FAIL \([^ ]*\) .*/\1/p' $(CHECKS)/bad_pads.log | sort) \
	  <(sort tests/cases/pad_list/bad_pad_list.expected)

# Clock and converter timing read the extracted layout, at slow, typical
# and fast RC (extract.tcl), or placement parasitics when SPEF_DIR is -placement
SPEF_DIR ?= $(CHECKS)/spef

extract:
	scripts/layout/extract.tcl $(LAYOUT_DB) $(SPEF_DIR)

clock-tree: $(if $(filter -placement,$(SPEF_DIR)),,extract)
	mkdir -p $(CHECKS)
	scripts/layout/clock_tree.tcl $(LAYOUT_DB) constraints/func.sdc $(CHECKS)/clock_tree.rpt $(SPEF_DIR)

converter-timing: $(if $(filter -placement,$(SPEF_DIR)),,extract)
	mkdir -p $(CHECKS)
	scripts/layout/converter_timing.tcl $(LAYOUT_DB) constraints/func.sdc $(CHECKS)/converter_timing.rpt $(SPEF_DIR)

# The bad runs must fail on every item that their inputs break
clock-tree-bad converter-timing-bad: %-bad:
	mkdir -p $(CHECKS)
	tests/cases/$(subst -,_,$*)/make_bad_$(subst -,_,$*).tcl $(LAYOUT_DB) $(CHECKS)/bad_$*.odb
	! scripts/layout/$(subst -,_,$*).tcl $(CHECKS)/bad_$*.odb constraints/func.sdc $(CHECKS)/bad_$*.rpt \
	  -placement > $(CHECKS)/bad_$*.log
	for item in $$(cat tests/cases/$(subst -,_,$*)/bad_$(subst -,_,$*).expected); do \
	  grep -qF "FAIL $$item " $(CHECKS)/bad_$*.log || { echo "missed $$item"; exit 1; }; \
	done

# A parasitics folder without the fast corner must stop the check
converter-timing-bad: converter-timing-corner-bad

converter-timing-corner-bad:
	rm -rf $(CHECKS)/spef_slow_only
	mkdir -p $(CHECKS)/spef_slow_only
	touch $(CHECKS)/spef_slow_only/slow.spef
	! scripts/layout/converter_timing.tcl $(LAYOUT_DB) constraints/func.sdc $(CHECKS)/corner_bad.rpt \
	  $(CHECKS)/spef_slow_only > $(CHECKS)/corner_bad.log
	grep -q '^FAIL converter_timing cannot read .*/fast\.spef' $(CHECKS)/corner_bad.log

# Static drop at the converter, from the sign-off run's grid results
IR_FOLDER ?= $(SIGNOFF_OUT)/ir

ir-converter:
	mkdir -p $(CHECKS)
	scripts/layout/ir_converter.py $(IR_FOLDER) --table $(CHECKS)/ir_converter.rst

# A damaged copy must fail every item, and a copy without the dvss row must
# stop the check
ir-converter-bad:
	rm -rf $(CHECKS)/bad_ir $(CHECKS)/bad_ir_pin
	mkdir -p $(CHECKS)
	tests/cases/ir_converter/make_ir_cases.py --damage $(IR_FOLDER) $(CHECKS)/bad_ir \
	  --missing $(IR_FOLDER) $(CHECKS)/bad_ir_pin
	! scripts/layout/ir_converter.py $(CHECKS)/bad_ir > $(CHECKS)/bad_ir.log
	[ $$(grep -c '^FAIL ir_' $(CHECKS)/bad_ir.log) -eq 4 ]
	! scripts/layout/ir_converter.py $(CHECKS)/bad_ir_pin > $(CHECKS)/bad_ir_pin.log
	grep -q '^FAIL ir_read no row of u_adc/dvss' $(CHECKS)/bad_ir_pin.log

# CI has no grid results, so its bad inputs are made from a small synthetic folder
ir-converter-bad-synthetic:
	rm -rf $(CHECKS)/ir_synthetic
	mkdir -p $(CHECKS)
	tests/cases/ir_converter/make_ir_cases.py --synthetic $(CHECKS)/ir_synthetic
	$(MAKE) --no-print-directory ir-converter-bad IR_FOLDER=$(CHECKS)/ir_synthetic

# Timing and drop at the converter's pins, as tables for the integration notes
converter-pins: converter-timing ir-converter
	cat $(CHECKS)/converter_timing.rst $(CHECKS)/ir_converter.rst > $(CHECKS)/converter_pins.rst

# The gate before detailed routing passes a clean stage log and stops on
# every kind of overflow report
grt-gate-bad:
	rm -rf $(CHECKS)/grt_gate
	tests/cases/grt_gate/make_logs.sh $(CHECKS)/grt_gate
	flow/grt_gate.sh $(CHECKS)/grt_gate/good/5_1_grt.log $(CHECKS)/grt_gate/good
	for kind in overflow no_table warning report; do \
	  ! flow/grt_gate.sh $(CHECKS)/grt_gate/$$kind/5_1_grt.log $(CHECKS)/grt_gate/$$kind || exit 1; \
	done
	! flow/grt_gate.sh $(CHECKS)/grt_gate/missing.log $(CHECKS)/grt_gate

# Two chips chained on one clk_ring close with the board's allowance
ring-chain:
	scripts/timing/ring_chain.tcl constraints/func.sdc

# The old ring_sdo budget fails both items, and a missing or unreadable
# constraint line, or no file at all, stops the check
ring-chain-bad:
	rm -rf $(CHECKS)/ring_chain
	tests/cases/ring_chain/make_bad_ring_chain.sh constraints/func.sdc $(CHECKS)/ring_chain
	! scripts/timing/ring_chain.tcl $(CHECKS)/ring_chain/old_budget.sdc > $(CHECKS)/ring_chain/old_budget.log
	grep -q '^FAIL ring_chain_setup ' $(CHECKS)/ring_chain/old_budget.log
	grep -q '^FAIL ring_chain_hold ' $(CHECKS)/ring_chain/old_budget.log
	for kind in missing unparsable unbalanced absent; do \
	  ! scripts/timing/ring_chain.tcl $(CHECKS)/ring_chain/$$kind.sdc > $(CHECKS)/ring_chain/$$kind.log || exit 1; \
	  grep -q '^FAIL ring_chain_read ' $(CHECKS)/ring_chain/$$kind.log || { echo "$$kind: no read failure"; exit 1; }; \
	done

# The seal ring and fill step seals a small chip and refuses three bad ones
seal-fill-bad:
	mkdir -p $(CHECKS)/seal_fill
	$(PYTHON_EXE) tests/cases/seal_fill/make_chip.py $(CHECKS)/seal_fill/good.gds good
	flow/seal_fill.sh $(CHECKS)/seal_fill/good.gds $(CHECKS)/seal_fill/good_sealed.gds
	for kind in no_die sealed no_lef; do \
	  rm -f $(CHECKS)/seal_fill/bad_sealed.gds; \
	  $(PYTHON_EXE) tests/cases/seal_fill/make_chip.py $(CHECKS)/seal_fill/bad.gds $$kind || exit 1; \
	  ! flow/seal_fill.sh $(CHECKS)/seal_fill/bad.gds $(CHECKS)/seal_fill/bad_sealed.gds || exit 1; \
	  [ ! -e $(CHECKS)/seal_fill/bad_sealed.gds ] || exit 1; \
	done

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Sign-off compares the committed converter views with these
ADC_BUILT := build/views/beauly_adc

converter-views:
	$(PYTHON_EXE) $(ADC)/make_views.py $(ADC_BUILT)

# The whole run, then the own checks, which read some of its results. Give
# SIGNOFF_FLAGS=--record to write the run's figures to runs/signoff.csv.
signoff: final converter-views
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k own-checks bad-inputs PAD_LIST=runs/pad_list.rst || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# From the final database: sealed and filled GDS, abstract, netlists with and
# without physical-only cells, parasitics per corner, a Liberty model per
# corner in a session of its own, the constraints of each mode as timed after
# the tree, the converter's views and the pad list in bond order, with a
# manifest of generators and commit.
VIEWS      := build/views/beauly_chip
FINAL_DB   := $(RESULTS)/6_final.odb

views: final
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/beauly_adc
	cp $(RESULTS)/6_sealed.gds $(VIEWS)/beauly_chip.gds
	scripts/handoff/views.tcl $(FINAL_DB) $(VIEWS)
	scripts/layout/extract.tcl $(FINAL_DB) $(VIEWS)/spef
	for corner in slow typ fast; do \
	  scripts/handoff/timing_model.tcl $(FINAL_DB) constraints/func.sdc $(VIEWS)/beauly_chip_$$corner.lib \
	    $(VIEWS)/spef || exit 1; \
	done
	for mode in func shift; do \
	  scripts/handoff/timing_model.tcl $(FINAL_DB) constraints/$$mode.sdc $(VIEWS)/beauly_chip_$$mode.sdc \
	    $(VIEWS)/spef || exit 1; \
	done
	cp $(ADC)/beauly_adc.lef $(ADC)/beauly_adc_*.lib $(ADC)/beauly_adc_blackbox.v $(ADC)/beauly_adc.sv \
	  $(VIEWS)/beauly_adc/
	scripts/layout/pad_list.tcl $(FINAL_DB) doc/spec_floorplan.rst $(VIEWS)/pad_list.rst
	$(PYTHON_EXE) scripts/handoff/manifest.py $(VIEWS) $(FINAL_DB)

handoff: views

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Every step runs even after a failure, so one CI run reports them all. The
# database checks take the placed database, since CI ends at placement.
CI_STEPS := rtl-lint signoff-bench bench place check-place early check-floorplan \
            fourstate fourstate-bad floorplan-figures floorplan-figures-bad keepout keepout-bad \
            analog-straps analog-straps-bad pad-list pad-list-bad converter-timing-bad \
            ir-converter-bad-synthetic scan-shift scan-shift-bad seal-fill-bad grt-gate-bad ring-chain ring-chain-bad \
            $(addprefix unit-,$(UNITS))

# Steps that read only the sources run beside the flow, and every other step
# waits for place. The flow's steps share its stamps and run one at a time.
# Beside the flow's NUM_CORES (8), two steps take at most six threads (the
# sign-off run's four and two), so CI stays within 15 cores. Each step's log
# is kept in build/ci and printed in step order at the end.
CI_FLOW   := place check-place early check-floorplan
CI_SOURCE := rtl-lint signoff-bench bench fourstate fourstate-bad ir-converter-bad-synthetic seal-fill-bad \
             grt-gate-bad ring-chain ring-chain-bad $(addprefix unit-,$(UNITS))
CI_JOBS   ?= 2

# The four-state and scan runs share build/sim_models, and both four-state
# runs write build/fourstate, so these run one at a time. The two sign-off
# runs write beside each other in build/signoff and are kept apart as well.
CI_SHARED := fourstate,fourstate-bad,scan-shift,scan-shift-bad signoff-bench,early

# The longest steps start first among those that are ready
CI_FIRST  := signoff-bench scan-shift scan-shift-bad

ci:
	@CI_STEPS='$(CI_STEPS)' CI_FLOW='$(CI_FLOW)' CI_SOURCE='$(CI_SOURCE)' CI_SHARED='$(CI_SHARED)' \
	  CI_FIRST='$(CI_FIRST)' CI_JOBS='$(CI_JOBS)' \
	  scripts/ci_steps.sh $(MAKE) --no-print-directory LAYOUT_DB=$(PLACED)

clean:
	rm -rf build/lint build/bench build/signoff build/flow
