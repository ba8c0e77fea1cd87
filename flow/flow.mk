# Flow per level: Yosys and OpenROAD stages, each saving its own result
SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
YOSYS ?= yosys
OPENROAD ?= openroad
export FLOW_HOME

FLOW_LIB := build/lib/.done
TIME_FORMAT := elapsed %e s, peak memory %M kB

.DELETE_ON_ERROR:
.PHONY: quad-synth quad-floorplan quad-place quad-check quad-congestion quad-early quad-faults ci-flow \
  quad-cts quad-groute quad-route

# One stage of a level: $(1) level, $(2) stage, $(3) command.
define run_stage
	mkdir -p build/$(1)/logs build/$(1)/reports
	set -o pipefail; LEVEL=$(1) /usr/bin/time -f '$(TIME_FORMAT)' -o build/$(1)/logs/$(2).time \
	  $(3) 2>&1 | tee build/$(1)/logs/$(2).log >/dev/null || { tail -n 20 build/$(1)/logs/$(2).log; exit 1; }
	@echo "$(1) $(2): $$(cat build/$(1)/logs/$(2).time | tail -n 1)"
endef

OPENROAD_RUN = $(OPENROAD) -no_splash -no_init -exit

# bpc_quad
QUAD_RTL := $(wildcard rtl/*.sv)
QUAD_SETUP := flow/bpc_quad/setup.tcl flow/lib/common.tcl flow/lib/views.tcl
QUAD_SDC := constraints/bpc_quad.func.sdc constraints/bpc_quad.shift.sdc
QUAD_CLOCK := flow/bpc_quad/clock.tcl flow/lib/clock_tree.tcl

quad-synth: build/bpc_quad/synth.v
quad-floorplan: build/bpc_quad/floorplan.odb
quad-place: build/bpc_quad/place.odb

build/bpc_quad/synth.v: $(QUAD_RTL) flow/lib/synth.tcl $(QUAD_SETUP) $(FLOW_LIB)
	$(call run_stage,bpc_quad,synth,$(YOSYS) -c flow/lib/synth.tcl)
	@cat build/bpc_quad/reports/synth_cells.rpt

build/bpc_quad/floorplan.odb: build/bpc_quad/synth.v flow/lib/floorplan.tcl flow/bpc_quad/floorplan.tcl $(QUAD_SETUP) $(QUAD_SDC)
	$(call run_stage,bpc_quad,floorplan,$(OPENROAD_RUN) flow/lib/floorplan.tcl)

build/bpc_quad/place.odb: build/bpc_quad/floorplan.odb flow/lib/place.tcl $(QUAD_SETUP) $(QUAD_SDC)
	$(call run_stage,bpc_quad,place,$(OPENROAD_RUN) flow/lib/place.tcl)
	@cat build/bpc_quad/reports/place_summary.rpt

quad-cts: build/bpc_quad/cts.odb
quad-groute: build/bpc_quad/groute.odb
quad-route: build/bpc_quad/route.odb

build/bpc_quad/cts.odb: build/bpc_quad/scan.odb flow/lib/cts.tcl $(QUAD_CLOCK) $(QUAD_SETUP) $(QUAD_SDC)
	$(call run_stage,bpc_quad,cts,$(OPENROAD_RUN) flow/lib/cts.tcl)
	@head -n 2 build/bpc_quad/reports/cts_summary.rpt
	@head -n 2 build/bpc_quad/reports/cts_clock.rpt
	@cat build/bpc_quad/reports/cts_hold_buffers.rpt

# Global route stops before saving when it overflows or misses timing by more
# than the level allows, so that detailed routing never starts from it.
build/bpc_quad/groute.odb: build/bpc_quad/cts.odb flow/lib/global_route.tcl $(QUAD_CLOCK) $(QUAD_SETUP) $(QUAD_SDC)
	$(call run_stage,bpc_quad,groute,$(OPENROAD_RUN) flow/lib/global_route.tcl)
	@head -n 2 build/bpc_quad/reports/groute_summary.rpt
	@cat build/bpc_quad/reports/groute_overflow.rpt build/bpc_quad/reports/groute_hold_buffers.rpt

build/bpc_quad/route.odb: build/bpc_quad/groute.odb flow/lib/route.tcl $(QUAD_CLOCK) $(QUAD_SETUP) $(QUAD_SDC)
	$(call run_stage,bpc_quad,route,$(OPENROAD_RUN) flow/lib/route.tcl)
	@head -n 2 build/bpc_quad/reports/route_summary.rpt
	@cat build/bpc_quad/reports/route_check.rpt

# floorplan and scan targets on the placed design
quad-check: build/bpc_quad/place.odb
	$(call run_stage,bpc_quad,check,$(OPENROAD_RUN) scripts/check_floorplan.tcl)
	@cat build/bpc_quad/reports/check_floorplan.rpt

# global route of the placed design, overflow by place
quad-congestion: build/bpc_quad/place.odb
	$(call run_stage,bpc_quad,congestion,$(OPENROAD_RUN) flow/lib/congestion.tcl)

# constraints and taps before routing
quad-early: build/bpc_quad/place.odb
	signoff run signoff/bpc_quad.toml --early build/bpc_quad/place.odb --out build/signoff/bpc_quad.early

# each deliberate fault must stop the flow
quad-faults: build/bpc_quad/place.odb
	bash tests/faults/flow_faults.sh

# continuous integration: bpc_quad through placement, with its checks and a global route
ci-flow: quad-check quad-congestion
