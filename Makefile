# ----------------------------------------------------------------------------
# Makefile : build, test and sign-off targets
# ----------------------------------------------------------------------------

SHELL := /bin/bash

CONFIG     := signoff/beauly_chip.toml
CORES      := 4
RESULTS    := build/flow/results/ihp-sg13g2/beauly_chip/base
PLACED     := $(RESULTS)/3_place.odb
KIT        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ADC        := ip/beauly_adc
RTL        := $(sort $(wildcard rtl/*.sv))
UNIT_RUNS  := $(sort $(wildcard tests/unit/*/run.sh))
UNITS      := $(patsubst tests/unit/%/run.sh,%,$(UNIT_RUNS))

.PHONY: all rtl-lint unit bench cases model synth floorplan place final early \
        check-place check-floorplan fourstate signoff-bench signoff ci clean \
        $(addprefix unit-,$(UNITS))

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
synth floorplan place final check-place check-floorplan:
	$(MAKE) -f flow/flow.mk $@

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

BENCH_CHECKS := lock,design,bench,mutants,coverage

signoff-bench:
	signoff run $(CONFIG) --only $(BENCH_CHECKS) -j $(CORES) --out build/signoff/ci_bench

early: place
	signoff run $(CONFIG) --early $(PLACED) -j $(CORES)

# No control output may be unknown after reset
fourstate:
	bash scripts/fourstate/run.sh

signoff: final fourstate
	signoff run $(CONFIG) -j $(CORES)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Every step runs even after a failure, so one CI run reports them all
CI_STEPS := rtl-lint signoff-bench place check-place early check-floorplan $(addprefix unit-,$(UNITS))

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$step"; \
	  fi; \
	done; \
	[ -z "$$failures" ] || echo "failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf build/lint build/bench build/signoff build/flow
