# Jessamine-BPC build: restricted library, bench, flow per level, sign-off
SHELL := /bin/bash
export PDK_ROOT ?= /opt/pdk
export TMPDIR ?= /tmp
PYTHON ?= python3

.PHONY: all lib lib-test bench predictor-test cases ci signoff clean

all: lib

# restricted library
# The library follows its sources' content (stamps of flow/flow.mk), so
# that a new checkout does not rebuild every level.
lib: build/lib/.done
build/lib/.done: build/stamps/scripts/restricted_lib.py.sha256 build/stamps/lib/approved_cells.txt.sha256
	$(PYTHON) scripts/restricted_lib.py build/lib
	touch $@

lib-test:
	bash tests/test_lib_census.sh

# testbench on the RTL, outside signoff
bench:
	bash tests/run_bench.sh

# the predictor's reference advance over every bit of the time count, which
# no case of the bench can reach
predictor-test:
	bash tests/run_predictor_tb.sh

# test cases from the reference model
cases:
	$(PYTHON) tests/make_cases.py

-include flow/flow.mk
-include flow/top.mk
-include flow/scan.mk

# continuous integration
# The function checks, the partition through placement with the flow's own
# checks, the top through synthesis, both levels' early sign-off, the census
# of both netlists and the reset-gate check.
.PHONY: ci-all ci-function ci-top ci-checks census census-final reset-gate four-state

# CI stops the partition at placement, so the top reads the placed
# partition's views.
ci:
	$(MAKE) ci-all QUAD_VIEW_SOURCE=build/bpc_quad/place.odb

ci-all: lib lib-test ci-function ci-flow ci-top ci-checks
	bash tests/run_bench.sh

ci-function:
	signoff run signoff/bpc_top.toml -j 4 --only lock,design,bench,mutants,coverage --out build/signoff/ci_top_function
	signoff run signoff/bpc_quad.toml -j 4 --only lock,design,bench,mutants,coverage --out build/signoff/ci_quad_function

ci-flow: quad-check quad-early quad-early-125 quad-spares-check quad-outline-check

ci-top: top-synth top-check top-outline-check top-spares-check
	signoff run signoff/bpc_top.toml --early build/bpc_top/synth.v --out build/signoff/bpc_top.early_synth
	signoff run signoff/bpc_top_125.toml --early build/bpc_top/synth.v --out build/signoff/bpc_top_125.early_synth

ci-checks: predictor-test census reset-gate four-state layout-checks-test views-check-test top-check-test spares-check-test outline-record-test antenna-gds-test

# spare cells against their level's plan, with the tables that the integration
# notes include, written from the final DEFs; CI checks the stitched
# partition and the top's spares stage
.PHONY: spares-check spares-check-test quad-spares-check top-spares-check
spares_check = $(PYTHON) scripts/check_spares.py $(1) $(2) flow/$(1)/spares.cfg \
  --lef $(TECH_LEF) --lef build/lib/sg13g2_bpc_stdcell.lef $(3) -o build/$(1)/reports/check_spares.rpt
SPARES_QUAD = $(call spares_check,bpc_quad,build/bpc_quad/final.def,\
  --chains build/bpc_quad/reports/scan_chains.rpt --table doc/spares_bpc_quad.rst)
SPARES_TOP = $(call spares_check,bpc_top,build/bpc_top/final.def,\
  --chains build/bpc_top/reports/scan_chains.rpt --table doc/spares_bpc_top.rst)

spares-check: build/bpc_quad/final.def build/bpc_top/final.def
	$(SPARES_QUAD)
	$(SPARES_TOP)

quad-spares-check: build/bpc_quad/scan.def
	$(call spares_check,bpc_quad,build/bpc_quad/scan.def,--chains build/bpc_quad/reports/scan_chains.rpt)

top-spares-check: build/bpc_top/spares.def
	$(call spares_check,bpc_top,build/bpc_top/spares.def,)

build/bpc_quad/scan.def build/bpc_top/floorplan.def build/bpc_top/spares.def: %.def: %.odb
	DB=$< DEF=$@ openroad -no_splash -no_init -exit flow/lib/write_def.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }

# outline, pins and pin order of each level against release 1.2's, which the
# chip's floorplan rests on; CI compares the stitched partition and the top's
# floorplan
.PHONY: quad-outline-check top-outline-check
outline_check = $(PYTHON) scripts/outline_record.py compare $(2) flow/$(1)/outline_1.2.txt \
  -o build/$(1)/reports/outline_$(3).rpt
OUTLINE_QUAD = $(call outline_check,bpc_quad,build/bpc_quad/final.def,final)
OUTLINE_TOP = $(call outline_check,bpc_top,build/bpc_top/final.def,final)

quad-outline-check: build/bpc_quad/scan.def
	$(call outline_check,bpc_quad,build/bpc_quad/scan.def,scan)

top-outline-check: build/bpc_top/floorplan.def
	$(call outline_check,bpc_top,build/bpc_top/floorplan.def,floorplan)

.PHONY: outline-record-test
outline-record-test:
	bash tests/test_outline_record.sh

spares-check-test:
	bash tests/test_spares_check.sh

# the layout scripts, each on a small good input and on bad ones
layout-checks-test:
	bash tests/test_layout_checks.sh

# the antenna rule on each level's GDS, macros included, with a driver or
# diode counted only from the metal that joins the gate
ANTENNA_THREADS ?= 2
antenna_gds = bash scripts/antenna_gds.sh -j $(ANTENNA_THREADS) -o build/$(1)/antenna build/$(1)/final.gds $(1)
ANTENNA_QUAD = $(call antenna_gds,bpc_quad)
ANTENNA_TOP = $(call antenna_gds,bpc_top)

.PHONY: antenna-gds antenna-gds-test
antenna-gds: build/bpc_quad/final.gds build/bpc_top/final.gds
	$(ANTENNA_QUAD)
	$(ANTENNA_TOP)

antenna-gds-test:
	bash tests/test_antenna_gds.sh

# the hand-off views check, on a small good set and on bad ones
.PHONY: views-check-test
views-check-test:
	bash tests/test_views_check.sh

# hold-buffer share of each routed level, and the top's floorplan, channels
# and feed points
.PHONY: layout-checks layout-checks-test
hold_share = LEVEL=$(1) LAYOUT=build/$(1)/final.odb REPORT=build/$(1)/reports/hold_share.rpt \
  openroad -no_splash -no_init -exit scripts/hold_share.tcl
TOP_LAYOUT_CHECK = $(PYTHON) scripts/check_top_layout.py build/bpc_top/final.def build/bpc_quad/views/bpc_quad.lef \
  signoff/bpc_top.power.toml -o build/bpc_top/reports/check_top_layout.rpt

layout-checks: build/bpc_quad/final.odb build/bpc_top/final.odb
	$(call hold_share,bpc_quad)
	$(call hold_share,bpc_top)
	$(TOP_LAYOUT_CHECK)

census: build/bpc_quad/synth.v build/bpc_top/synth.v
	$(PYTHON) scripts/census.py -o build/bpc_quad/reports/census_synth.rpt --top bpc_quad build/bpc_quad/synth.v
	$(PYTHON) scripts/census.py -o build/bpc_top/reports/census_synth.rpt --top bpc_top build/bpc_top/synth.v build/bpc_quad/synth.v

# the final netlists and the GDS of each level
# The netlists with supply pins are counted on their own, since the GDS
# census goes with the plain netlists.
CENSUS_QUAD_FINAL = $(KLAYOUT_PYTHON) scripts/census.py -o build/bpc_quad/reports/census_final.rpt --top bpc_quad \
  --gds build/bpc_quad/final.gds --gds-top bpc_quad build/bpc_quad/final.v
CENSUS_QUAD_POWER = $(PYTHON) scripts/census.py -o build/bpc_quad/reports/census_final_pg.rpt --top bpc_quad \
  build/bpc_quad/final_pg.v
CENSUS_TOP_FINAL = $(KLAYOUT_PYTHON) scripts/census.py -o build/bpc_top/reports/census_final.rpt --top bpc_top \
  --gds build/bpc_top/final.gds --gds-top bpc_top build/bpc_top/final.v build/bpc_quad/final.v
CENSUS_TOP_POWER = $(PYTHON) scripts/census.py -o build/bpc_top/reports/census_final_pg.rpt --top bpc_top \
  build/bpc_top/final_pg.v build/bpc_quad/final_pg.v

census-final: build/bpc_quad/final.gds build/bpc_top/final.gds build/bpc_quad/final_pg.v build/bpc_top/final_pg.v
	$(CENSUS_QUAD_FINAL)
	$(CENSUS_QUAD_POWER)
	$(CENSUS_TOP_FINAL)
	$(CENSUS_TOP_POWER)

reset-gate: build/bpc_top/synth.v
	$(PYTHON) scripts/check_reset_gate.py build/bpc_top/synth.v

# no control output unknown after reset, in a four-state gate-level simulation
FOUR_STATE_NETLISTS ?= build/bpc_top/synth.v build/bpc_quad/synth.v
four-state:
	bash scripts/four_state_sim.sh $(FOUR_STATE_NETLISTS)

# sign-off
# Both levels are built to GDS with the partition's views, then every step
# below runs, even after one fails. One database per level serves both speed
# grades, 117.5 MHz (bpc_quad, bpc_top) and 125 MHz (bpc_quad_125,
# bpc_top_125). Each step's verdict and log go to build/signoff/summary.txt,
# and the target fails if any step did.
SIGNOFF_INPUTS := $(FLOW_LIB) build/bpc_quad/synth.v build/bpc_quad/final.odb build/bpc_quad/final.gds \
  $(QUAD_VIEW_DIR)/check.rpt build/bpc_top/synth.v build/bpc_top/final.odb build/bpc_top/final.gds \
  $(foreach level,bpc_quad bpc_top,build/$(level)/final.v build/$(level)/final_pg.v build/$(level)/final.def) \
  build/bpc_quad/spares.odb build/bpc_quad/place.odb
# both levels to GDS with every file that sign-off reads, without judging them
.PHONY: signoff-inputs
signoff-inputs: $(SIGNOFF_INPUTS)

SIGNOFF_LOGS := build/signoff/logs
SIGNOFF_SUMMARY := build/signoff/summary.txt
SIGNOFF_CONFIGURATIONS := bpc_quad bpc_top bpc_quad_125 bpc_top_125

# signoff exits 0 on OPEN, so its last line must begin with SIGNOFF PASS and
# the level's name.
signoff_run = set -o pipefail; signoff run signoff/$(1).toml -j 8 --record --out build/signoff/$(1) 2>&1 \
  | awk '{print; last = $$0} END {exit last !~ /^SIGNOFF PASS $(1):/}'

FOUR_STATE_FINAL = bash scripts/four_state_sim.sh -o build/signoff/four_state build/bpc_top/final.v build/bpc_quad/final.v

# Flat timing of one grade in one mode: $(1) core period, $(2) output
# folder, $(3) signoff's folders of the grade, $(4) more options.
flat_timing = CORE_PERIOD=$(1) bash scripts/flat_timing.sh $(4) --out build/signoff/$(2) \
  build/signoff/bpc_top$(3) build/signoff/bpc_quad$(3)
FLAT_TIMING = $(call flat_timing,8.51,flat_timing,,)
FLAT_TIMING_SHIFT = $(call flat_timing,8.51,flat_timing_shift,,--sdc constraints/bpc_top.shift.sdc)
FLAT_TIMING_125 = $(call flat_timing,8.0,flat_timing_125,_125,)
FLAT_TIMING_SHIFT_125 = $(call flat_timing,8.0,flat_timing_shift_125,_125,--sdc constraints/bpc_top.shift.sdc)

# The floorplan check reads spares.odb for utilization and place.odb for
# the rest. It cannot take final.odb, where it stops on the routed wires and
# would count the fillers in the north fence as strangers.
FLOORPLAN_QUAD = LEVEL=bpc_quad openroad -no_splash -no_init -exit scripts/check_floorplan.tcl

# A step that runs beside the others: $(1) name, $(2) command. Its verdict
# is read at the end by signoff_step_wait, which fails the step if no
# verdict comes within six hours.
define signoff_step_start
	@rm -f $(SIGNOFF_LOGS)/$(1).status
	@( ( $(2) ) > $(SIGNOFF_LOGS)/$(1).log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$(1).status ) &

endef

define signoff_step_wait
	@waited=0; while [ ! -s $(SIGNOFF_LOGS)/$(1).status ] && [ $$waited -lt 21600 ]; do sleep 20; waited=$$((waited + 20)); done; \
	  if [ "$$(cat $(SIGNOFF_LOGS)/$(1).status 2>/dev/null)" = 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$$verdict $(1) $(SIGNOFF_LOGS)/$(1).log" | tee -a $@.new

endef

# One step: $(1) name, $(2) command.
define signoff_step
	@if ( $(2) ) > $(SIGNOFF_LOGS)/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$$verdict $(1) $(SIGNOFF_LOGS)/$(1).log" | tee -a $@.new

endef

# Runs of signoff write their figures into runs/signoff.csv one at a time,
# and the last step checks that every configuration has its rows there.
.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/steps.txt
	-$(MAKE) -k $(SIGNOFF_LOGS)/steps.txt
	@{ echo "# verdict, step and log of each sign-off step, written by make signoff"; \
	  cat $(SIGNOFF_LOGS)/steps.txt 2>/dev/null || echo "FAIL steps (their inputs did not build)"; \
	  } > $(SIGNOFF_SUMMARY)
	$(call signoff_step_final,record_rows,$(RECORD_ROWS))
	@failed=$$(grep -c '^FAIL ' $(SIGNOFF_SUMMARY)); \
	  echo "sign-off: $$failed of $$(grep -vc '^#' $(SIGNOFF_SUMMARY)) steps failed, see $(SIGNOFF_SUMMARY)"; \
	  [ "$$failed" -eq 0 ]

# The pattern's comma would split a call's arguments, so the command is a
# variable of its own.
RECORD_ROWS = for name in $(SIGNOFF_CONFIGURATIONS); do \
  grep -q "^$$name," runs/signoff.csv || { echo "no rows of $$name in runs/signoff.csv"; exit 1; }; done

define signoff_step_final
	@if ( $(2) ) > $(SIGNOFF_LOGS)/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$$verdict $(1) $(SIGNOFF_LOGS)/$(1).log" | tee -a $(SIGNOFF_SUMMARY)
endef

# Both grades' runs of a level judge one GDS. A top's levels check reads its
# own grade's partition run, which its configuration names.
$(SIGNOFF_LOGS)/steps.txt: $(SIGNOFF_INPUTS) FORCE
	@[ "$(QUAD_VIEW_SOURCE)" = build/bpc_quad/final.odb ] || \
	  { echo "sign-off: the partition's views come from $(QUAD_VIEW_SOURCE), not build/bpc_quad/final.odb"; exit 1; }
	@rm -f $@.new
	$(call signoff_step_start,antenna_bpc_quad,$(ANTENNA_QUAD))
	$(call signoff_step_start,antenna_bpc_top,$(ANTENNA_TOP))
	$(call signoff_step,signoff_bpc_quad,$(call signoff_run,bpc_quad))
	$(call signoff_step,signoff_bpc_top,$(call signoff_run,bpc_top))
	$(call signoff_step,signoff_bpc_quad_125,$(call signoff_run,bpc_quad_125))
	$(call signoff_step,signoff_bpc_top_125,$(call signoff_run,bpc_top_125))
	$(call signoff_step,scan_shift_bpc_quad,$(SCAN_SHIFT_QUAD))
	$(call signoff_step,scan_shift_bpc_top,$(SCAN_SHIFT_TOP))
	$(call signoff_step,four_state,$(FOUR_STATE_FINAL))
	$(call signoff_step,flat_timing,$(FLAT_TIMING))
	$(call signoff_step,flat_timing_shift,$(FLAT_TIMING_SHIFT))
	$(call signoff_step,flat_timing_125,$(FLAT_TIMING_125))
	$(call signoff_step,flat_timing_shift_125,$(FLAT_TIMING_SHIFT_125))
	$(call signoff_step,census_bpc_quad,$(CENSUS_QUAD_FINAL))
	$(call signoff_step,census_bpc_quad_power,$(CENSUS_QUAD_POWER))
	$(call signoff_step,census_bpc_top,$(CENSUS_TOP_FINAL))
	$(call signoff_step,census_bpc_top_power,$(CENSUS_TOP_POWER))
	$(call signoff_step,hold_share_bpc_quad,$(call hold_share,bpc_quad))
	$(call signoff_step,hold_share_bpc_top,$(call hold_share,bpc_top))
	$(call signoff_step,top_layout,$(TOP_LAYOUT_CHECK))
	$(call signoff_step,floorplan_bpc_quad,$(FLOORPLAN_QUAD))
	$(call signoff_step,spares_bpc_quad,$(SPARES_QUAD))
	$(call signoff_step,spares_bpc_top,$(SPARES_TOP))
	$(call signoff_step,outline_bpc_quad,$(OUTLINE_QUAD))
	$(call signoff_step,outline_bpc_top,$(OUTLINE_TOP))
	$(call signoff_step_wait,antenna_bpc_quad)
	$(call signoff_step_wait,antenna_bpc_top)
	@mv $@.new $@

clean:
	rm -rf build/*
