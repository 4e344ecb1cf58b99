# ----------------------------------------------------------------------------
# flow.mk    physical flow targets of the centroider block
# ----------------------------------------------------------------------------

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

include $(FLOW_ROOT)/flow/tree.mk
include $(FLOW_ROOT)/flow/route.mk
include $(FLOW_ROOT)/flow/detail_route.mk
include $(FLOW_ROOT)/flow/finish.mk
FLOW_WORK := $(FLOW_ROOT)/build/flow
FLOW_VARIANT ?= base

FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/centroider/$(FLOW_VARIANT)
FLOW_LOGS    := $(FLOW_WORK)/logs/ihp-sg13g2/centroider/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/centroider/$(FLOW_VARIANT)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_ROOT) -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT)

OPENROAD_RUN = openroad -no_init -threads 4 -exit

.PHONY: flow-inputs flow-synth flow-floorplan flow-place flow-groute flow-cts flow-grt flow-route flow-eco flow-final views views-write \
        ci-place flow-image check-floorplan test-floorplan count-cells flow-clean

# ============================================================================
# Stages
# ============================================================================

# The stages follow file dates, and a flow script or constraint is no input
# of theirs at all. The inputs' content is summed instead, in three parts. A
# change to the RTL, the constraints, config.mk or a script of synthesis,
# floorplan or placement starts the flow again from synthesis; a change to
# the clock tree's scripts or settings starts it at the tree, on the same
# placement; a routing hook or route.mk starts it at global routing, and
# detail_route.mk at detailed routing, and finish.mk or a final report hook
# at the final report. Check
# and picture scripts are no input of any stage. The results, logs and
# reports that remain are then dated in their order, after the checkout's
# files, since ORFS itself compares dates (scripts/restamp_results.py).
FRONT_SCRIPTS = synth floorplan make_tracks fastroute pins macro_place tapcell pdn power_pins \
                scan_stitch detail_place rebuffer_chains
TREE_SCRIPTS  = pre_cts post_cts clock_balance clock_gate_buffers clock_fanout_split strip_crossings
FRONT_INPUTS  = $(FLOW_ROOT)/rtl/*.sv $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/constraints/* \
                $(foreach s,$(FRONT_SCRIPTS),$(FLOW_ROOT)/flow/$(s).tcl)
TREE_INPUTS   = $(foreach s,$(TREE_SCRIPTS),$(FLOW_ROOT)/flow/$(s).tcl) $(FLOW_ROOT)/flow/tree.mk
ROUTE_SCRIPTS = pre_grt post_grt route_estimates hold_cells
ROUTE_INPUTS  = $(foreach s,$(ROUTE_SCRIPTS),$(FLOW_ROOT)/flow/$(s).tcl) $(FLOW_ROOT)/flow/route.mk
DETAIL_INPUTS = $(FLOW_ROOT)/flow/detail_route.mk $(FLOW_ROOT)/flow/post_drt.tcl $(FLOW_ROOT)/flow/eco_repair.tcl \
                $(FLOW_ROOT)/flow/extract_spef.tcl
FINISH_INPUTS = $(FLOW_ROOT)/flow/finish.mk $(FLOW_ROOT)/flow/pre_final_report.tcl
FLOW_OBJECTS  = $(FLOW_WORK)/objects/ihp-sg13g2/centroider/$(FLOW_VARIANT)
FLOW_SUMS     = $(FLOW_WORK)/inputs-$(FLOW_VARIANT)

flow-inputs:
	@mkdir -p $(FLOW_WORK)
	@front=$$(cat $(FRONT_INPUTS) | sha256sum | cut -c1-16); \
	tree=$$(cat $(TREE_INPUTS) | sha256sum | cut -c1-16); \
	route=$$(cat $(ROUTE_INPUTS) | sha256sum | cut -c1-16); \
	detail=$$(cat $(DETAIL_INPUTS) | sha256sum | cut -c1-16); \
	finish=$$(cat $(FINISH_INPUTS) | sha256sum | cut -c1-16); \
	if [ "$$(cat $(FLOW_SUMS).front 2> /dev/null)" != "$$front" ]; then \
	  echo "flow-inputs: inputs of synthesis to placement changed, the flow starts from synthesis"; \
	  rm -rf $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS) $(FLOW_OBJECTS); \
	elif [ "$$(cat $(FLOW_SUMS).tree 2> /dev/null)" != "$$tree" ]; then \
	  echo "flow-inputs: clock tree inputs changed, the flow starts from the clock tree"; \
	  rm -rf $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_* $(FLOW_RESULTS)/centroider* \
	         $(FLOW_LOGS)/4_* $(FLOW_LOGS)/5_* $(FLOW_LOGS)/6_* $(FLOW_REPORTS)/4_* $(FLOW_REPORTS)/5_* $(FLOW_REPORTS)/6_*; \
	elif [ "$$(cat $(FLOW_SUMS).route 2> /dev/null)" != "$$route" ]; then \
	  echo "flow-inputs: routing inputs changed, the flow starts from global routing"; \
	  rm -rf $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_* $(FLOW_RESULTS)/centroider* $(FLOW_RESULTS)/route.guide \
	         $(FLOW_LOGS)/5_* $(FLOW_LOGS)/6_* $(FLOW_REPORTS)/5_* $(FLOW_REPORTS)/6_*; \
	elif [ "$$(cat $(FLOW_SUMS).detail 2> /dev/null)" != "$$detail" ]; then \
	  echo "flow-inputs: detailed routing inputs changed, the flow starts from detailed routing"; \
	  rm -rf $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route* $(FLOW_RESULTS)/6_* \
	         $(FLOW_RESULTS)/centroider* $(FLOW_LOGS)/5_2_* $(FLOW_LOGS)/5_3_* $(FLOW_LOGS)/6_* \
	         $(FLOW_REPORTS)/5_route* $(FLOW_REPORTS)/6_*; \
	elif [ "$$(cat $(FLOW_SUMS).finish 2> /dev/null)" != "$$finish" ]; then \
	  echo "flow-inputs: final report inputs changed, the flow starts from the final report"; \
	  rm -rf $(FLOW_RESULTS)/6_final* $(FLOW_RESULTS)/centroider* $(FLOW_LOGS)/6_report* $(FLOW_REPORTS)/6_*; \
	fi; \
	echo $$front > $(FLOW_SUMS).front; echo $$tree > $(FLOW_SUMS).tree; echo $$route > $(FLOW_SUMS).route; \
	echo $$detail > $(FLOW_SUMS).detail; echo $$finish > $(FLOW_SUMS).finish
	@python3 $(FLOW_ROOT)/scripts/restamp_results.py $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS)

flow-synth: flow-inputs
	$(ORFS) synth

flow-floorplan: flow-inputs
	$(ORFS) floorplan

flow-place: flow-inputs
	$(ORFS) place

flow-cts: flow-inputs
	$(ORFS) cts

flow-grt: flow-inputs
	$(ORFS) cts
	$(ORFS) grt NUM_CORES=$(ROUTE_CORES)

# Once the ECO stage has kept the router's own database aside, that database
# stands for the detailed route: ORFS would otherwise route again from the
# global route whenever a failed or changed ECO stage has left no
# 5_2_route.odb.
flow-route: flow-inputs
	$(ORFS) cts
	@if [ -f $(FLOW_RESULTS)/5_2_route_drt.odb ]; then \
	  echo "flow-route: the detailed route is kept as 5_2_route_drt.odb"; \
	else \
	  $(ORFS) $(FLOW_RESULTS)/5_2_route.odb NUM_CORES=$(DETAIL_ROUTE_CORES); \
	fi
	$(MAKE) --no-print-directory flow-eco
	$(ORFS) route NUM_CORES=$(ROUTE_CORES)

flow-final: flow-route
	$(ORFS) finish NUM_CORES=$(ROUTE_CORES)

# The ECO stage repairs the detailed route (flow/eco.tcl) and writes the
# database that fill and the final report read. The router's own result
# is kept beside it, so that a change to the stage restarts it there.
ECO_INPUTS = $(FLOW_ROOT)/flow/eco.tcl $(FLOW_ROOT)/flow/hold_cells.tcl $(FLOW_ROOT)/scripts/flow/spef_drop_nets.py
# The stage is off until its detailed route is shown to finish: on run
# 21's routed database the router stopped with DRT-1010 on wires that it
# had drawn itself at SRAM pins (trial 22e), and on run 27's the first
# pass with the untouched wires kept ended at 1,850,301 violations (trial
# 30e, runs/route_15.rst). ECO = 1 runs it.
ECO ?= 0

flow-eco:
	@if [ "$(ECO)" = 0 ]; then \
	  echo "flow-eco: skipped (ECO = 0)"; \
	  if [ -f $(FLOW_RESULTS)/5_2_route_drt.odb ] && [ ! -f $(FLOW_RESULTS)/5_2_eco.done ]; then \
	    mv $(FLOW_RESULTS)/5_2_route_drt.odb $(FLOW_RESULTS)/5_2_route.odb; \
	  fi; \
	  exit 0; \
	fi; \
	eco=$$(cat $(ECO_INPUTS) | sha256sum | cut -c1-16); \
	if [ -f $(FLOW_RESULTS)/5_2_route.odb ] && [ "$$(cat $(FLOW_RESULTS)/5_2_eco.done 2> /dev/null)" = "$$eco" ]; then \
	  echo "flow-eco: the repaired route is up to date"; exit 0; \
	fi; \
	if [ ! -f $(FLOW_RESULTS)/5_2_route_drt.odb ]; then \
	  mv $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route_drt.odb || exit 1; \
	fi; \
	rm -f $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_eco.done $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route* \
	      $(FLOW_RESULTS)/6_* $(FLOW_RESULTS)/centroider*; \
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco NUM_CORES=$(ROUTE_CORES) || exit 1; \
	test -f $(FLOW_RESULTS)/5_2_route.odb || { echo "flow-eco: no repaired database"; exit 1; }; \
	echo $$eco > $(FLOW_RESULTS)/5_2_eco.done

flow-groute: flow-place
	cd $(FLOW_ROOT) && RESULTS_DIR=$(FLOW_RESULTS) REPORTS_DIR=$(FLOW_REPORTS) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  $(OPENROAD_RUN) flow/global_route.tcl > $(FLOW_LOGS)/3_6_global_route.log 2>&1 || \
	  (tail -20 $(FLOW_LOGS)/3_6_global_route.log; exit 1)
	grep -A12 "Final congestion report" $(FLOW_LOGS)/3_6_global_route.log
	grep -E "^(worst slack|tns)" $(FLOW_LOGS)/3_6_global_route.log

# ============================================================================
# Hand-off views
# ============================================================================

VIEWS := $(FLOW_ROOT)/build/views

# Each corner's Liberty is written in a session of its own: with both corners
# loaded, the fast view gets the slow clock-to-output and hides hold misses.
# The flow itself has no typical corner, so its libraries are named here.
TYP_SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
TYP_VIEW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(foreach m,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
                  RM_IHPSG13_1P_256x16_c2_bm_bist,$(TYP_SRAM_LIBS)/$(m)_typ_1p20V_25C.lib)

# ORFS's finish target merges the GDS again on every call (its klayout
# check is a phony prerequisite), so make signoff, which has just run the
# flow and reads 6_final.gds beside the views, calls views-write alone.
views: flow-final
	$(MAKE) --no-print-directory views-write

views-write:
	mkdir -p $(VIEWS)
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/Makefile views-abstract-sdc
	for corner in slow typ fast; do \
	  $(ORFS) do-generate_abstract CORNERS=$$corner TYP_LIB_FILES="$(TYP_VIEW_LIBS)" ABSTRACT_SOURCE=6_abstract || exit 1; \
	  cp $(FLOW_RESULTS)/centroider_$$corner.lib $(VIEWS)/ || exit 1; \
	done
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS)/centroider.gds
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS)/centroider.v
	cp $(FLOW_RESULTS)/6_final.sdc $(VIEWS)/centroider.sdc
	cp $(FLOW_RESULTS)/6_final.spef $(VIEWS)/centroider.spef
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/Makefile pin-order views-derived
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/Makefile views-check
	ls -l $(VIEWS)

# ============================================================================
# Checks
# ============================================================================

# CI's placement is a variant of its own (build/flow/.../ci), so that it
# never stands in for the flow's placement. It checks constraints, macros,
# taps and supplies, not timing: global placement is neither timing- nor
# routability-driven, and the timing repair after detailed placement
# (flow/detail_place.tcl) is left out (flow/ci_place.tcl). The three
# modes are checked side by side.
CI_VARIANT = ci
CI_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/centroider/$(CI_VARIANT)
CI_LOGS    = $(FLOW_WORK)/logs/ihp-sg13g2/centroider/$(CI_VARIANT)

ci-place:
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/Makefile flow-place FLOW_VARIANT=$(CI_VARIANT) \
	  GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 POST_DETAIL_PLACE_TCL=$(FLOW_ROOT)/flow/ci_place.tcl
	@cd $(FLOW_ROOT); failed=0; \
	for mode in func shift mbist; do \
	  CHECK_MODE=$$mode RESULTS_DIR=$(CI_RESULTS) $(OPENROAD_RUN) flow/check_place.tcl \
	    > $(CI_LOGS)/3_7_check_$$mode.log 2>&1 & \
	  eval "pid_$$mode=$$!"; \
	done; \
	for mode in func shift mbist; do \
	  eval "wait \$$pid_$$mode" || { grep check_place $(CI_LOGS)/3_7_check_$$mode.log; failed=1; }; \
	  grep -E "check_place|^worst slack|^tns" $(CI_LOGS)/3_7_check_$$mode.log; \
	done; \
	test $$failed -eq 0
	cd $(FLOW_ROOT) && python3 scripts/check_floorplan.py --def $(CI_RESULTS)/3_place.def --config flow/config.mk
	cd $(FLOW_ROOT) && signoff run signoff/centroider.toml --early $(CI_RESULTS)/3_place.odb --out build/signoff/early

check-floorplan:
	cd $(FLOW_ROOT) && python3 scripts/check_floorplan.py --def $(FLOW_RESULTS)/3_place.def --config flow/config.mk

test-floorplan:
	cd $(FLOW_ROOT) && python3 tests/test_check_floorplan.py

# ============================================================================
# Cell counts and picture
# ============================================================================

count-cells:
	cd $(FLOW_ROOT) && python3 scripts/count_cells.py --lanes 1,2,3,4 --out $(FLOW_WORK)/count

IMAGE_STAGE ?= 3_place

flow-image:
	cd $(FLOW_ROOT) && RESULTS_DIR=$(FLOW_RESULTS) IMAGE_STAGE=$(IMAGE_STAGE) IMAGE=$(FLOW_WORK)/$(IMAGE_STAGE).png \
	  QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/image.tcl

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/objects $(FLOW_WORK)/reports
