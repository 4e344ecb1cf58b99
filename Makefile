# ------------------------------------------------------------------------------
# Makefile    centroider build, test and sign-off targets
# ------------------------------------------------------------------------------

PYTHON  ?= python3
LANES   ?= 1
CONFIG  := signoff/centroider.toml
SIGNOFF := signoff run $(CONFIG)
# Cores for the full sign-off run; its figures go to runs/signoff.csv. On 8
# cores with the views, the own checks and a flow trial beside it, run 22's
# sign-off run was ended by the system for memory (its Python at 14.4 GB),
# so the run now has the machine to itself.
SIGNOFF_CORES ?= 8

.PHONY: all cases programs model-check bench mutants coverage mutant-ports mutant-ports-bad throughput early ci signoff own-all clean

all: bench

# ------------------------------------------------------------------------------
# Model and test cases
# ------------------------------------------------------------------------------

cases:
	$(PYTHON) model/make_cases.py

programs:
	$(PYTHON) -m model.fit_schedule
	$(PYTHON) -m model.undistort --program > rtl/undistort_program.sv

model-check:
	$(PYTHON) -m model.centroider_model --selftest

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only mutants --out build/signoff/mutants -j 8

coverage:
	$(SIGNOFF) --only coverage --out build/signoff/coverage

# Stands in for the mutants group where its proofs are cut off: each listed
# survivor must leave every output port as the design's on every edge of
# every bench run (scripts/owncheck/mutant_ports.py). The second list holds
# a mutant that changes the ports, so that the check is seen to fail.
mutant-ports:
	$(PYTHON) scripts/owncheck/mutant_ports.py tests/own/mutants_port_equal.json --work build/own_mutants

mutant-ports-bad:
	@if $(PYTHON) scripts/owncheck/mutant_ports.py tests/own/mutants_port_visible.json \
	      --work build/own_mutants_bad --jobs 2 > build/own_mutants_bad.log 2>&1; then \
	  echo "mutant-ports-bad: a mutant that changes the ports passed"; exit 1; \
	elif grep -q "ports differ" build/own_mutants_bad.log; then \
	  grep "ports differ" build/own_mutants_bad.log; \
	else \
	  echo "mutant-ports-bad: the check did not run, see build/own_mutants_bad.log"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Record spacing at other widths
# ------------------------------------------------------------------------------

# The bench is built again with LANES set in a copy of the top module, and
# the backpressure run ends with rows of thirty saturated and thirty
# unsaturated spots, whose record spacing must not exceed the figure of
# specification section 4.5. Outside sign-off and CI. The model is compiled
# without optimization, because one evaluation function of the flattened
# design takes about twenty minutes to compile at -O1.
THROUGHPUT_LANES ?= 2 4
THROUGHPUT_WORK  ?= build/throughput
THROUGHPUT_JOBS  ?= 2
THROUGHPUT_RTL    = $(shell $(PYTHON) -c "import json; print(' '.join(f for f in json.load(open('design.json'))['files'] if f != 'rtl/centroider.sv'))")
THROUGHPUT_TB     = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
THROUGHPUT_SRAM   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
THROUGHPUT_MODELS = $(addprefix $(THROUGHPUT_SRAM)/, RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                      RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_256x16_c2_bm_bist.v \
                      RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v) \
                    scripts/gatesim/sg13g2_clock_gates.v

throughput:
	@test -n "$(PDK_ROOT)" || { echo "throughput: PDK_ROOT is not set"; exit 1; }; \
	failed=0; \
	for lanes in $(THROUGHPUT_LANES); do \
	  work=$(THROUGHPUT_WORK)/lanes$$lanes; \
	  mkdir -p $$work; \
	  sed "s/parameter int LANES = 1$$/parameter int LANES = $$lanes/" rtl/centroider.sv > $$work/centroider.sv; \
	  grep -q "parameter int LANES = $$lanes$$" $$work/centroider.sv || { echo "throughput: no LANES default in rtl/centroider.sv"; exit 1; }; \
	  echo "throughput: building the bench at LANES = $$lanes"; \
	  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --top-module centroider_tb \
	    --Mdir $$work/obj -o bench -j $(THROUGHPUT_JOBS) -Itb \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
	    $(THROUGHPUT_MODELS) $(THROUGHPUT_RTL) $$work/centroider.sv $(THROUGHPUT_TB) > $$work/build.log 2>&1 \
	    || { echo "throughput: build failed, see $$work/build.log"; exit 1; }; \
	  $$work/obj/bench +test=backpressure +spots=30 +period_ns=8.333 > $$work/backpressure.log 2>&1; \
	  grep -h "^spots:\|^ERROR" $$work/backpressure.log; \
	  test $$(grep -c "^spots: 30 .* at $$lanes lanes" $$work/backpressure.log) -eq 2 \
	    && grep -q "^BENCH PASS" $$work/backpressure.log \
	    || { echo "throughput: LANES = $$lanes FAILED, see $$work/backpressure.log"; failed=$$((failed + 1)); }; \
	done; \
	test $$failed -eq 0

include flow/flow.mk
include flow/own_checks.mk
include flow/own_pnr.mk
include flow/views.mk

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# From a clean checkout: the flow to GDS, then the sign-off command in full,
# then the hand-off views and the project's own checks on the final netlist
# and database side by side, and last the power and drop reports, which
# read the own power check and the sign-off run's drop. Every step runs,
# and the target fails if any of them failed.
signoff:
	$(MAKE) --no-print-directory flow-final
	@mkdir -p build; failed=0; \
	$(SIGNOFF) -j $(SIGNOFF_CORES) --record --out build/signoff/full || failed=$$((failed + 1)); \
	( $(MAKE) --no-print-directory views-write > build/views.log 2>&1; echo $$? > build/views.status ) & \
	views=$$!; \
	( $(MAKE) --no-print-directory own-all > build/own-all.log 2>&1; echo $$? > build/own-all.status ) & \
	own=$$!; \
	wait $$views $$own; \
	$(MAKE) --no-print-directory views-reports > build/views-reports.log 2>&1; echo $$? > build/views-reports.status; \
	for step in views own-all views-reports; do \
	  echo "signoff: $$step"; cat build/$$step.log; \
	  [ "$$(cat build/$$step.status)" = 0 ] || { echo "signoff: $$step FAILED"; failed=$$((failed + 1)); }; \
	done; \
	echo "signoff: $$failed step(s) failed"; \
	test $$failed -eq 0

own-all:
	@failed=0; \
	for check in own-scan-shift own-four-state own-idle-enables own-mbist-netlist \
	             check-utilization check-gating check-power check-clock-tree check-antenna-strict \
	             check-drc-recommended; do \
	  $(MAKE) --no-print-directory $$check || { echo "own-all: $$check FAILED"; failed=$$((failed + 1)); }; \
	done; \
	echo "own-all: $$failed check(s) failed"; \
	test $$failed -eq 0

clean:
	rm -rf build/signoff build/flow

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

CI_STEPS := model-check cases-check bench coverage mutant-ports ci-place test-floorplan test-kit-rules

cases-check:
	$(PYTHON) -m model.centroider_model --check tests/cases/full_load tests/cases/partial_load \
	  tests/cases/shapes tests/cases/frames tests/cases/calibration tests/cases/random

# The mutant check runs beside the other steps, because it and the flow
# each keep about half of the machine busy.
ci:
	@mkdir -p build; \
	( start=$$(date +%s); $(MAKE) --no-print-directory mutants LANES=$(LANES) > build/ci-mutants.log 2>&1; \
	  echo "$$? $$(( $$(date +%s) - start ))" > build/ci-mutants.status ) & \
	mutants=$$!; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step LANES=$(LANES); then \
	    passed=$$((passed + 1)); echo "ci: $$step passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED in $$(( $$(date +%s) - start )) s"; \
	  fi; \
	done; \
	wait $$mutants; \
	echo "ci: mutants"; cat build/ci-mutants.log; \
	read status seconds < build/ci-mutants.status || status=1; \
	if [ "$$status" = 0 ]; then \
	  passed=$$((passed + 1)); echo "ci: mutants passed in $$seconds s"; \
	else \
	  failed=$$((failed + 1)); echo "ci: mutants FAILED in $$seconds s"; \
	fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
