# ============================================================================
# Makefile : model, bench, flow and sign-off entry points
# ============================================================================

DESIGN  := dumai_mpe
CONFIG  := signoff/$(DESIGN).toml
BUILD   := build/$(DESIGN)
SIGNOFF ?= signoff
JOBS    ?= 8
FLOW    := $(MAKE) -f flow/Makefile --no-print-directory

.PHONY: all libraries model bench mutants coverage synth place stitch clock route_global route eco eco2 eco_shift eco_skew eco_hold eco_last final gds views route_report clock_report timing checks check_floorplan early xcheck ci signoff clean

all: place

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
model:
	python3 model/mpe_model.py --self-test

cases:
	python3 model/gen_cases.py

bench:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only coverage --out build/signoff/coverage

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------
synth place stitch clock route_global route eco eco2 eco_shift eco_skew eco_hold eco_last final gds views clock_report route_report timing checks check_floorplan picture:
	$(FLOW) $@

.PHONY: handoff handoff_timing handoff_power handoff_ir
handoff handoff_timing handoff_power handoff_ir:
	$(FLOW) $@

early: place
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --early $(BUILD)/place.odb --out build/signoff/early

xcheck: synth
	scripts/reset_xcheck.sh $(BUILD)/xcheck $(BUILD)/synth.v

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Every step runs even after a failure, and the tally is the last line. Mutants
# take about seven minutes on six cores and coverage about a minute on three,
# so both run beside the flow.
CI_STEPS := libraries model bench ci-flow xcheck early

ci:
	@mkdir -p build
	@$(MAKE) --no-print-directory mutants JOBS=6 > build/ci_mutants.log 2>&1 & mutants=$$!; \
	$(MAKE) --no-print-directory coverage JOBS=3 > build/ci_coverage.log 2>&1 & coverage=$$!; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "==== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); \
	  else failed=$$((failed+1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "==== coverage"; \
	if wait $$coverage; then passed=$$((passed+1)); else failed=$$((failed+1)); echo "ci: coverage FAILED"; fi; \
	cat build/ci_coverage.log; \
	echo "==== mutants"; \
	if wait $$mutants; then passed=$$((passed+1)); else failed=$$((failed+1)); echo "ci: mutants FAILED"; fi; \
	cat build/ci_mutants.log; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-flow:
	$(FLOW) ci

# The flow and sign-off read the same cell and pad Liberty at every corner; the case with the kit's
# default release must fail the check
libraries:
	python3 scripts/check_libraries.py flow/setup.tcl $(CONFIG)
	@if python3 scripts/check_libraries.py flow/setup.tcl tests/cases/libraries_kit_default.toml; then \
	  echo "libraries: the check passed tests/cases/libraries_kit_default.toml, which it must fail"; exit 1; \
	else echo "libraries: tests/cases/libraries_kit_default.toml fails as it must"; fi

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Rebuilds through the filled GDS, runs every check, then the project's own scripts on the final netlist and
# the clock targets on the routed database. Every step runs, and any failure fails the whole.
signoff:
	$(FLOW) gds views
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --out build/signoff/$(DESIGN) || status=1; \
	scripts/scan_flush.sh $(BUILD)/final.v $(BUILD)/scan_chains_final.txt $(BUILD)/scan_flush || status=1; \
	scripts/reset_xcheck.sh $(BUILD)/xcheck_final $(BUILD)/final.v || status=1; \
	scripts/power_ratio.sh $(BUILD)/final.v $(BUILD)/final.odb $(BUILD)/final_typ.spef || status=1; \
	$(FLOW) route_report || status=1; \
	if [ $$status -eq 0 ]; then echo "make signoff: PASS"; else echo "make signoff: FAIL"; fi; \
	exit $$status

clean:
	rm -rf build/*
