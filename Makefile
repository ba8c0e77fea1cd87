# Jessamine-BPC build: restricted library, bench, flow per level, sign-off
SHELL := /bin/bash
export PDK_ROOT ?= /opt/pdk
export TMPDIR ?= /tmp
PYTHON ?= python3

.PHONY: all lib lib-test bench cases ci signoff clean

all: lib

# restricted library
lib: build/lib/.done
build/lib/.done: scripts/restricted_lib.py lib/approved_cells.txt
	$(PYTHON) scripts/restricted_lib.py build/lib
	touch $@

lib-test:
	bash tests/test_lib_census.sh

# testbench on the RTL, outside signoff
bench:
	bash tests/run_bench.sh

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
	signoff run signoff/bpc_quad.toml -j 4 --only lock,design,bench,coverage --out build/signoff/ci_quad_function

ci-flow: quad-check quad-early

ci-top: top-synth
	signoff run signoff/bpc_top.toml --early build/bpc_top/synth.v --out build/signoff/bpc_top.early_synth

ci-checks: census reset-gate four-state layout-checks-test

# the layout scripts, each on a small good input and on bad ones
layout-checks-test:
	bash tests/test_layout_checks.sh

# antenna ratios of the top's GDS, partitions included, with only a diode on
# a gate's own net counting (over half an hour on one core)
.PHONY: strict-antenna
strict-antenna: build/bpc_top/final.gds
	bash scripts/strict_antenna.sh build/bpc_top/final.gds bpc_top build/layout_checks/strict_antenna

# hold-buffer share of each routed level, and the top's floorplan, channels
# and feed points
.PHONY: layout-checks layout-checks-test
layout-checks: build/bpc_quad/final.odb build/bpc_top/final.odb
	LEVEL=bpc_quad LAYOUT=build/bpc_quad/final.odb REPORT=build/bpc_quad/reports/hold_share.rpt \
	  openroad -no_splash -no_init -exit scripts/hold_share.tcl
	LEVEL=bpc_top LAYOUT=build/bpc_top/final.odb REPORT=build/bpc_top/reports/hold_share.rpt \
	  openroad -no_splash -no_init -exit scripts/hold_share.tcl
	$(PYTHON) scripts/check_top_layout.py build/bpc_top/final.def build/bpc_quad/views/bpc_quad.lef \
	  signoff/bpc_top.power.toml -o build/bpc_top/reports/check_top_layout.rpt

census: build/bpc_quad/synth.v build/bpc_top/synth.v
	$(PYTHON) scripts/census.py -o build/bpc_quad/reports/census_synth.rpt --top bpc_quad build/bpc_quad/synth.v
	$(PYTHON) scripts/census.py -o build/bpc_top/reports/census_synth.rpt --top bpc_top build/bpc_top/synth.v build/bpc_quad/synth.v

# the final netlists and the GDS of each level
census-final: build/bpc_quad/final.gds build/bpc_top/final.gds
	$(KLAYOUT_PYTHON) scripts/census.py -o build/bpc_quad/reports/census_final.rpt --top bpc_quad \
	  --gds build/bpc_quad/final.gds --gds-top bpc_quad build/bpc_quad/final.v
	$(KLAYOUT_PYTHON) scripts/census.py -o build/bpc_top/reports/census_final.rpt --top bpc_top \
	  --gds build/bpc_top/final.gds --gds-top bpc_top build/bpc_top/final.v build/bpc_quad/final.v

reset-gate: build/bpc_top/synth.v
	$(PYTHON) scripts/check_reset_gate.py build/bpc_top/synth.v

# no control output unknown after reset, in a four-state gate-level simulation
FOUR_STATE_NETLISTS ?= build/bpc_top/synth.v build/bpc_quad/synth.v
four-state:
	bash scripts/four_state_sim.sh $(FOUR_STATE_NETLISTS)

signoff:
	signoff run signoff/bpc_quad.toml --out build/signoff/bpc_quad
	signoff run signoff/bpc_top.toml --out build/signoff/bpc_top

clean:
	rm -rf build/*
