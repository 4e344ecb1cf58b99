# ----------------------------------------------------------------------------
# own_pnr.mk    utilization, gating, power, clock tree and kit rule checks
# ----------------------------------------------------------------------------

PNR_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PNR_WORK     := $(PNR_ROOT)/build/own_pnr
PNR_RESULTS  := $(PNR_ROOT)/build/flow/results/ihp-sg13g2/centroider/$(or $(FLOW_VARIANT),base)

# The checks read the final database, the smoke run and tests the placed one
PNR_ODB      ?= $(PNR_RESULTS)/6_final.odb
PNR_SPEF     ?= $(PNR_RESULTS)/6_final.spef
PNR_PLACED   ?= $(PNR_RESULTS)/3_place.odb
PNR_ACTIVITY ?= $(PNR_ROOT)/build/own_sim/activity
PNR_GDS      ?= $(PNR_RESULTS)/6_final.gds
KIT_THREADS  ?= 4

PNR_OPENROAD  = openroad -no_init -threads 2 -exit
PNR_BANNER    = ^(OpenROAD [0-9]|Features included|This program is licensed|Components of this program)

.PHONY: check-utilization check-gating check-power check-clock-tree check-antenna-strict check-drc-recommended \
        check-pnr power-smoke test-pnr-checks test-kit-rules

# ============================================================================
# Checks on the final database
# ============================================================================

# Each target keeps the whole log and prints it without the tool banner.
define pnr_check
	@mkdir -p $(PNR_WORK)
	cd $(PNR_ROOT) && $(2) $(PNR_OPENROAD) scripts/owncheck/$(1).tcl > $(PNR_WORK)/$(1).log 2>&1; \
	  status=$$?; grep -Ev '$(PNR_BANNER)' $(PNR_WORK)/$(1).log; exit $$status
endef

check-utilization:
	$(call pnr_check,utilization,ODB=$(PNR_ODB))

check-gating:
	$(call pnr_check,gating_share,ODB=$(PNR_ODB))

check-power:
	$(call pnr_check,power_ratios,ODB=$(PNR_ODB) SPEF=$(PNR_SPEF) ACTIVITY=$(PNR_ACTIVITY))

check-clock-tree:
	$(call pnr_check,clock_tree,ODB=$(PNR_ODB) SPEF=$(PNR_SPEF))

# ============================================================================
# Kit rules on the final GDS
# ============================================================================

# Rules of the kit that the sign-off command does not judge: the antenna deck
# with a diode counted only from the metal that joins it, over the macros'
# own metal and gates (a ratio up to 220 stands), and the TopMetal1 and
# TopMetal2 tables with the recommended rules, TM2.bR among them. The strict
# antenna deck takes over half an hour, so a result stands while the GDS and
# the check's scripts are unchanged in content, and its log is printed again.
define kit_check
	@mkdir -p $(PNR_WORK)
	@cd $(PNR_ROOT) && key=$$(cat $(PNR_GDS) scripts/owncheck/kit_report.py scripts/owncheck/$(1).py 2> /dev/null \
	    | sha256sum | cut -c1-16); \
	  if [ -f $(PNR_GDS) ] && [ "$$(cat $(PNR_WORK)/$(1).key 2> /dev/null)" = "$$key" ] && [ -f $(PNR_WORK)/$(1).status ]; then \
	    echo "$(1): result of the earlier run on the same GDS and scripts ($$key)"; \
	  else \
	    rm -f $(PNR_WORK)/$(1).key $(PNR_WORK)/$(1).status; \
	    python3 scripts/owncheck/$(1).py --gds $(PNR_GDS) --work $(PNR_WORK)/$(1) $(2) > $(PNR_WORK)/$(1).out 2>&1; \
	    echo $$? > $(PNR_WORK)/$(1).status; echo $$key > $(PNR_WORK)/$(1).key; \
	  fi; \
	  cat $(PNR_WORK)/$(1).out; exit $$(cat $(PNR_WORK)/$(1).status)
endef

check-antenna-strict:
	$(call kit_check,antenna_strict,--threads $(KIT_THREADS))

check-drc-recommended:
	$(call kit_check,drc_recommended,--jobs 2)

# Runs every check and fails at the end if any failed.
check-pnr:
	@failed=""; \
	for target in check-utilization check-gating check-power check-clock-tree \
	              check-antenna-strict check-drc-recommended; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-pnr: FAIL$$failed"; exit 1; fi; \
	echo "check-pnr: PASS"

# ============================================================================
# Development runs and tests
# ============================================================================

# Port-only activity on the placed database. It exercises the power flow
# up to the table of the three workloads, and its ratios are no result.
power-smoke:
	cd $(PNR_ROOT) && python3 scripts/owncheck/smoke_activity.py --out $(PNR_WORK)/smoke
	cd $(PNR_ROOT) && ODB=$(PNR_PLACED) SPEF=placement ACTIVITY=$(PNR_WORK)/smoke MIN_ANNOTATED=0 \
	  $(PNR_OPENROAD) scripts/owncheck/power_ratios.tcl > $(PNR_WORK)/power_smoke.log 2>&1; \
	  grep -Ev '$(PNR_BANNER)' $(PNR_WORK)/power_smoke.log; grep -q '^partial_load ' $(PNR_WORK)/power_smoke.log

test-pnr-checks:
	cd $(PNR_ROOT) && PLACED_ODB=$(PNR_PLACED) python3 tests/own_pnr/test_owncheck.py

# The kit rule checks on drawn layouts: each bad case must fail, with its
# reason, and each good case pass (about 40 s, no layout of the block).
test-kit-rules:
	cd $(PNR_ROOT) && python3 tests/own_pnr/test_kit_rules.py
