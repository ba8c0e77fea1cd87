# Flow per level: Yosys and OpenROAD stages, each saving its own result
SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
YOSYS ?= yosys
OPENROAD ?= openroad
export FLOW_HOME

FLOW_LIB := build/lib/.done
TIME_FORMAT := elapsed %e s, peak memory %M kB

.DELETE_ON_ERROR:
.PHONY: quad-synth quad-floorplan quad-place quad-check quad-congestion quad-early quad-faults ci-flow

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
