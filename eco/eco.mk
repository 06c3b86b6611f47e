# ECO REVISION
# The late change is a script on the routed base database. The base is built by flow/flow.mk as before,
# and the ECO's stages, views and checks write under build/eco.
ECO := build/eco
ECO_VIEWS := $(ECO)/views
ECO_CONFIG := signoff/starogard_eco.toml
ECO_SCRIPT ?= eco/eco.tcl
ECO_START := $(FLOW)/6_final.odb
ECO_SPEF := $(FLOW)/6_final.spef
ECO_OPENROAD := openroad -exit -no_init -no_splash -threads 2

# The frozen comparisons start from the finished base. The routed database before it still has cells that
# share a name with a net, and its netlist does not read into Yosys.
ECO_FROZEN_START := $(FLOW)/6_final.odb

# Each stage runs through flow.mk's run_stage with FLOW pointed at build/eco. The setting is private,
# so that a base stage that make runs on the way keeps writing to build/flow.
$(ECO)/eco_repair.stamp: $(ECO_START) $(ECO_SPEF) $(ECO_SCRIPT) eco/eco_setup.tcl flow/rule_count.tcl flow/incremental.tcl \
  flow/rework.tcl flow/global_routing.tcl $(STAGE_TCL) constraints/eco_func.sdc FORCE
	@mkdir -p $(ECO)
	$(stamp)

$(ECO)/eco.stamp: $(ECO)/5_eco_repaired.odb flow/route_stage.tcl flow/detail_route.tcl $(SETUP) FORCE
	$(stamp)

$(ECO)/mend_repair.stamp: $(ECO)/5_eco.odb $(ECO)/5_eco.spef eco/eco_mend.tcl eco/eco_setup.tcl flow/rule_count.tcl \
  flow/incremental.tcl flow/rework.tcl flow/global_routing.tcl $(STAGE_TCL) constraints/eco_func.sdc FORCE
	$(stamp)

$(ECO)/mend.stamp: $(ECO)/5_eco_mend_repaired.odb flow/route_stage.tcl flow/detail_route.tcl $(SETUP) FORCE
	$(stamp)

$(ECO)/trim_repair.stamp: $(ECO)/5_eco_mend.odb $(ECO)/5_eco_mend.spef eco/eco_trim.tcl eco/eco_setup.tcl flow/rule_count.tcl \
  flow/incremental.tcl flow/rework.tcl flow/global_routing.tcl $(STAGE_TCL) constraints/eco_func.sdc FORCE
	$(stamp)

$(ECO)/trim.stamp: $(ECO)/5_eco_trim_repaired.odb flow/route_stage.tcl flow/detail_route.tcl $(SETUP) FORCE
	$(stamp)

$(ECO)/repeat_repair.stamp: $(ECO)/5_eco_trim.odb $(ECO)/5_eco_trim.spef eco/eco_repeat.tcl eco/eco_setup.tcl flow/rule_count.tcl \
  flow/incremental.tcl flow/rework.tcl flow/global_routing.tcl $(STAGE_TCL) constraints/eco_func.sdc FORCE
	$(stamp)

$(ECO)/repeat.stamp: $(ECO)/5_eco_repeat_repaired.odb flow/route_stage.tcl flow/detail_route.tcl $(SETUP) FORCE
	$(stamp)

$(ECO)/steer.stamp: $(ECO)/5_eco_repeat.odb eco/eco_steer.tcl flow/global_routing.tcl $(SETUP) FORCE
	$(stamp)

$(ECO)/steered.stamp: $(ECO)/5_eco_steer.odb eco/eco_steer_route.tcl flow/detail_route.tcl $(SETUP) FORCE
	$(stamp)

$(ECO)/final.stamp: $(ECO)/5_eco_steered.odb flow/finish.tcl flow/rule_count.tcl flow/names.tcl flow/digit_names.tcl flow/clock_arrivals.tcl $(STAGE_TCL) FORCE
	$(stamp)

$(ECO)/gds.stamp: $(ECO)/6_final.def flow/gds.py FORCE
	$(stamp)

$(ECO)/views.stamp: $(ECO)/6_final.odb $(ECO)/6_final.spef $(ECO)/6_final.gds flow/views.tcl flow/views_liberty.tcl flow/corner_liberty.tcl \
  flow/check_lef_bands.py flow/libraries.tcl constraints/func.sdc constraints/shift.sdc constraints/eco_func.sdc \
  constraints/eco_shift.sdc FORCE
	$(stamp)

# STAGES
# Each stage runs at the thread count that made eco4, whatever FLOW_THREADS says, since the repair and the router
# give other results at other counts: the repair steps at two threads (a repeat gave the same database byte for
# byte), the routes and the finish at twelve.
ECO_REPAIR_THREADS := 2
ECO_ROUTE_THREADS := 12
$(ECO)/5_eco_repaired.odb $(ECO)/5_eco.spef $(ECO)/5_eco_mend_repaired.odb $(ECO)/5_eco_mend.spef \
  $(ECO)/5_eco_trim_repaired.odb $(ECO)/5_eco_trim.spef \
  $(ECO)/5_eco_repeat_repaired.odb $(ECO)/5_eco_steer.odb: private override FLOW_THREADS := $(ECO_REPAIR_THREADS)
$(ECO)/5_eco.odb $(ECO)/5_eco_mend.odb $(ECO)/5_eco_trim.odb $(ECO)/5_eco_repeat.odb \
  $(ECO)/5_eco_steered.odb $(ECO)/6_final.odb: private override FLOW_THREADS := $(ECO_ROUTE_THREADS)

# The repaired database is kept, so that a failed route starts again from it
$(ECO)/5_eco_repaired.odb: private FLOW := $(ECO)
$(ECO)/5_eco_repaired.odb: $(ECO)/eco_repair.stamp
	ECO_START=$(abspath $(ECO_START)) ECO_SPEF=$(abspath $(ECO_SPEF)) $(call run_stage,5_eco_repair) $(ECO_SCRIPT)

# An ECO round's detailed route, retried past DRT-1231 as the base's incremental routes are (flow/flow.mk)

$(ECO)/5_eco.odb: private FLOW := $(ECO)
$(ECO)/5_eco.odb: $(ECO)/eco.stamp
	$(call incremental_route,5_eco_repaired,5_eco)

# The second round, on the first round's extraction
$(ECO)/5_eco.spef: private FLOW := $(ECO)
$(ECO)/5_eco_extract.stamp: private FLOW := $(ECO)
$(ECO)/5_eco_extract.stamp: $(ECO)/5_eco.odb flow/extract.tcl FORCE
	$(stamp)
$(ECO)/5_eco.spef: $(ECO)/5_eco_extract.stamp
	$(call extract_stage,5_eco)

$(ECO)/5_eco_mend_repaired.odb: private FLOW := $(ECO)
$(ECO)/5_eco_mend_repaired.odb: $(ECO)/mend_repair.stamp
	$(call run_stage,5_eco_mend_repair) eco/eco_mend.tcl

$(ECO)/5_eco_mend.odb: private FLOW := $(ECO)
$(ECO)/5_eco_mend.odb: $(ECO)/mend.stamp
	$(call incremental_route,5_eco_mend_repaired,5_eco_mend)

# The third round, on the second round's extraction: stacked buffers off the paths that miss setup
$(ECO)/5_eco_mend.spef: private FLOW := $(ECO)
$(ECO)/5_eco_mend_extract.stamp: private FLOW := $(ECO)
$(ECO)/5_eco_mend_extract.stamp: $(ECO)/5_eco_mend.odb flow/extract.tcl FORCE
	$(stamp)
$(ECO)/5_eco_mend.spef: $(ECO)/5_eco_mend_extract.stamp
	$(call extract_stage,5_eco_mend)

$(ECO)/5_eco_trim_repaired.odb: private FLOW := $(ECO)
$(ECO)/5_eco_trim_repaired.odb: $(ECO)/trim_repair.stamp
	$(call run_stage,5_eco_trim_repair) eco/eco_trim.tcl

$(ECO)/5_eco_trim.odb: private FLOW := $(ECO)
$(ECO)/5_eco_trim.odb: $(ECO)/trim.stamp
	$(call incremental_route,5_eco_trim_repaired,5_eco_trim)

# The fourth round, on the third round's extraction: repeaters on the nets that are slow at their far end
$(ECO)/5_eco_trim.spef: private FLOW := $(ECO)
$(ECO)/5_eco_trim_extract.stamp: private FLOW := $(ECO)
$(ECO)/5_eco_trim_extract.stamp: $(ECO)/5_eco_trim.odb flow/extract.tcl FORCE
	$(stamp)
$(ECO)/5_eco_trim.spef: $(ECO)/5_eco_trim_extract.stamp
	$(call extract_stage,5_eco_trim)

$(ECO)/5_eco_repeat_repaired.odb: private FLOW := $(ECO)
$(ECO)/5_eco_repeat_repaired.odb: $(ECO)/repeat_repair.stamp
	$(call run_stage,5_eco_repeat_repair) eco/eco_repeat.tcl

$(ECO)/5_eco_repeat.odb: private FLOW := $(ECO)
$(ECO)/5_eco_repeat.odb: $(ECO)/repeat.stamp
	$(call incremental_route,5_eco_repeat_repaired,5_eco_repeat)

# The router's lasting violations after the fourth round, routed again globally around their spots and in
# detail, as the base's steer stage does after the mend, with the first track beside a macro's edge blocked
# there for the detailed route (eco/eco_steer.tcl). The route has no retry past DRT-1231, since the blockages
# would have to come off a database that the router stopped in.
$(ECO)/5_eco_steer.odb: private FLOW := $(ECO)
$(ECO)/5_eco_steer.odb: $(ECO)/steer.stamp
	$(call run_stage,5_eco_steer) eco/eco_steer.tcl

$(ECO)/5_eco_steered.odb: private FLOW := $(ECO)
$(ECO)/5_eco_steered.odb: $(ECO)/steered.stamp
	@rm -f $(ECO)/5_eco_steered_drc.rpt*
	$(call run_stage,5_eco_steered) eco/eco_steer_route.tcl

$(ECO)/6_final.odb: private FLOW := $(ECO)
$(ECO)/6_final.odb: $(ECO)/final.stamp
	FINISH_DB=$(abspath $(ECO)/5_eco_steered.odb) $(call run_stage,6_final) flow/finish.tcl

$(ECO)/6_final_clock.rpt: $(ECO)/6_final.odb flow/clock_report.py
	$(PYTHON) flow/clock_report.py $(ECO)/6_final_clock.txt $(ECO)/clock_tree.txt > $@.new
	mv $@.new $@

$(ECO)/6_final.def $(ECO)/6_final.spef: $(ECO)/6_final.odb

$(ECO)/6_final.gds: $(ECO)/gds.stamp
	/usr/bin/time -v -o $(ECO)/6_gds.time $(KLAYOUT_PYTHON) flow/gds.py $(ECO)/6_final.def $(ECO)/6_partial.gds > $(ECO)/6_gds.log
	mv $(ECO)/6_partial.gds $@

# VIEWS
# As the base's, from the ECO's own constraints
$(ECO_VIEWS)/starogard.lef: private FLOW := $(ECO)
$(ECO_VIEWS)/starogard.lef: $(ECO)/views.stamp
	$(call write_views,constraints/eco_)

# The finished layout, as the base's picture-final draws it
$(ECO)/6_final.png: $(ECO)/6_final.odb flow/picture.tcl flow/picture.py
	PICTURE_DB=$(ECO)/6_final.odb PICTURE_SHAPES=$(ECO)/6_final.shapes openroad -exit -no_init -no_splash flow/picture.tcl
	PICTURE_SHAPES=$(ECO)/6_final.shapes PICTURE_PNG=$@ $(KLAYOUT_PYTHON) flow/picture.py

.PHONY: eco eco-final eco-gds eco-views eco-picture eco-signoff eco-count eco-count-catches frozen-compare frozen-compare-catches
eco: $(ECO)/5_eco_steered.odb
eco-final: $(ECO)/6_final_clock.rpt
eco-gds: $(ECO)/6_final.gds
eco-views: $(ECO_VIEWS)/starogard.lef
eco-picture: $(ECO)/6_final.png

# FROZEN LAYOUT
# Macro placements and the VDD and VSS special wiring, which sign-off's frozen check does not compare
FROZEN_START ?= $(ECO_FROZEN_START)
FROZEN_FINAL ?= $(ECO)/6_final.odb
FROZEN_DIR := $(ECO)/frozen

frozen-compare: $(FROZEN_START) $(FROZEN_FINAL)
	FROZEN_START=$(abspath $(FROZEN_START)) FROZEN_FINAL=$(abspath $(FROZEN_FINAL)) $(ECO_OPENROAD) flow/compare_frozen.tcl

# The start must pass against itself, and each case must fail on the item that it names
FROZEN_CASES := $(sort $(wildcard tests/cases/frozen/*.tcl))
frozen-compare-catches: $(FROZEN_START)
	@mkdir -p $(FROZEN_DIR)
	@FROZEN_START=$(abspath $(FROZEN_START)) FROZEN_FINAL=$(abspath $(FROZEN_START)) $(ECO_OPENROAD) flow/compare_frozen.tcl \
	  > $(FROZEN_DIR)/same.check 2>&1 || { cat $(FROZEN_DIR)/same.check; echo "the comparison failed a database against itself"; exit 1; }
	@for case in $(FROZEN_CASES); do \
	  name=$$(basename $$case .tcl); \
	  FROZEN_START=$(abspath $(FROZEN_START)) FROZEN_CASE=$(abspath $(FROZEN_DIR))/case_$$name.odb \
	    $(ECO_OPENROAD) $$case > $(FROZEN_DIR)/case_$$name.log 2>&1 || { echo "$$case did not run"; exit 1; }; \
	  if FROZEN_START=$(abspath $(FROZEN_START)) FROZEN_FINAL=$(abspath $(FROZEN_DIR))/case_$$name.odb \
	    $(ECO_OPENROAD) flow/compare_frozen.tcl > $(FROZEN_DIR)/case_$$name.check 2>&1; then \
	    echo "$$case: the comparison passed a changed database"; exit 1; \
	  fi; \
	  grep -q "^FAIL *$$name " $(FROZEN_DIR)/case_$$name.check || { echo "$$case: the comparison did not fail on $$name"; exit 1; }; \
	  echo "$$case: caught"; \
	done
	@rm -f $(FROZEN_DIR)/case_*.odb

# ADDED AND MOVED INSTANCES
# The base's cell count comes from targets.tcl, which leaves out taps, fill and decap
$(ECO)/base_figures.txt: $(ECO_FROZEN_START) flow/targets.tcl
	@mkdir -p $(ECO)
	CHECK_DB=$(abspath $<) TARGETS_FIGURES=$@ $(ECO_OPENROAD) -log $(ECO)/base_figures.log flow/targets.tcl > /dev/null

eco-count: $(ECO)/base_figures.txt
	$(PYTHON) flow/eco_count.py --report $(BUILD)/signoff/eco/report.json --base-figures $<

# The good report lies exactly at the limit; every other case must fail
eco-count-catches:
	@$(PYTHON) flow/eco_count.py --report tests/cases/eco/good.json --base-figures tests/cases/eco/base_figures.txt > /dev/null
	@for case in $(filter-out %/good.json,$(wildcard tests/cases/eco/*.json)); do \
	  if $(PYTHON) flow/eco_count.py --report $$case --base-figures tests/cases/eco/base_figures.txt > /dev/null 2>&1; then \
	    echo "$$case: the count passed a bad report"; exit 1; \
	  fi; \
	  echo "$$case: caught"; \
	done

# SIGN-OFF OF THE ECO LAYOUT
# As for the base, every own check runs even when another fails. They write under build/eco/checks, so that
# the base's results stay beside them. Failures are collected in a file rather than in one shell line, since
# make -n runs every line that calls make, and would otherwise start the sign-off run.
ECO_FAILED := $(ECO)/signoff_failed.txt
eco-signoff: $(ECO)/6_final_clock.rpt $(ECO)/6_final.gds $(ECO_VIEWS)/starogard.lef $(ECO)/base_figures.txt $(ECO_FROZEN_START) \
  $(FLOW)/1_synth_reset.v
	@mkdir -p $(ECO) && rm -f $(ECO_FAILED)
	signoff run $(ECO_CONFIG) --out $(BUILD)/signoff/eco -j $(SIGNOFF_JOBS) || echo sign-off >> $(ECO_FAILED)
	@for check in unit-bank scan-shift xprop targets hold-count data-slew; do \
	  $(MAKE) --no-print-directory $$check BUILD=$(ECO)/checks CHECK_DB=$(ECO)/6_final.odb CLOCK_REPORT=$(ECO)/clock_tree.txt \
	    BANK_LOG=$(UNIT_BANK_BUILD)/depth3.log HOLD_SDC=constraints/eco_func.sdc \
	    HOLD_SPEF_SS=$(ECO)/6_final.spef HOLD_SPEF_FF=$(ECO)/6_final.spef \
	    SLEW_SDC=constraints/eco_func.sdc SLEW_SPEF=$(ECO)/6_final.spef || echo $$check >> $(ECO_FAILED); \
	done
	@$(MAKE) --no-print-directory frozen-compare FROZEN_START=$(ECO_FROZEN_START) FROZEN_FINAL=$(ECO)/6_final.odb \
	  || echo frozen-compare >> $(ECO_FAILED)
	@$(MAKE) --no-print-directory eco-count || echo eco-count >> $(ECO_FAILED)
	@if [ -s $(ECO_FAILED) ]; then echo "FAIL $$(paste -s -d ' ' $(ECO_FAILED))"; exit 1; fi
