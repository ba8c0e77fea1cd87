# Flow per level: Yosys and OpenROAD stages, each saving its own result
SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
YOSYS ?= yosys
OPENROAD ?= openroad
export FLOW_HOME

FLOW_LIB := build/lib/.done

# Stages depend on stamps that change only with their sources' content, so
# that a checkout or a touch rebuilds nothing. A new stamp is dated at the
# epoch, so it never makes an existing result look stale.
content = $(patsubst %,build/stamps/%.sha256,$(1))

.PHONY: FORCE
build/stamps/%.sha256: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $* > $@.new
	@if [ ! -f $@ ]; then touch -d @0 $@.new; mv $@.new $@; \
	  elif cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
TIME_FORMAT := elapsed %e s, peak memory %M kB

.DELETE_ON_ERROR:
.PHONY: quad-synth quad-floorplan quad-spares quad-place quad-check quad-congestion quad-early quad-early-125 quad-faults ci-flow \
  quad-cts quad-groute quad-diodes quad-route quad-eco quad-final quad-handoff

# One stage of a level: $(1) level, $(2) stage, $(3) command.
define run_stage
	mkdir -p build/$(1)/logs build/$(1)/reports
	set -o pipefail; LEVEL=$(1) /usr/bin/time -f '$(TIME_FORMAT)' -o build/$(1)/logs/$(2).time \
	  $(3) 2>&1 | tee build/$(1)/logs/$(2).log >/dev/null || { tail -n 20 build/$(1)/logs/$(2).log; exit 1; }
	@echo "$(1) $(2): $$(cat build/$(1)/logs/$(2).time | tail -n 1)"
endef

OPENROAD_RUN = $(OPENROAD) -no_splash -no_init -exit

# bpc_quad
QUAD_SDC_FILES := constraints/bpc_quad.func.sdc constraints/bpc_quad.shift.sdc
# Synthesis reads the whole RTL folder but elaborates bpc_quad alone, so the
# partition's stages depend on its own files only (the design's file list,
# not its bench's) and a change to the top's units leaves its layout alone.
QUAD_RTL := $(call content,$(shell $(PYTHON) -c "import json; print(*json.load(open('designs/bpc_quad.json'))['files'])"))
QUAD_SETUP := $(call content,flow/bpc_quad/setup.tcl flow/lib/common.tcl flow/lib/views.tcl)
QUAD_SDC := $(call content,$(QUAD_SDC_FILES))
QUAD_CLOCK := $(call content,flow/bpc_quad/clock.tcl flow/lib/clock_tree.tcl)
CLOCK_CHECKS := $(call content,flow/lib/clock_checks.tcl)

quad-synth: build/bpc_quad/synth.v
quad-floorplan: build/bpc_quad/floorplan.odb
quad-spares: build/bpc_quad/spares.odb
quad-place: build/bpc_quad/place.odb

build/bpc_quad/synth.v: $(QUAD_RTL) $(call content,flow/lib/synth.tcl) $(QUAD_SETUP) $(FLOW_LIB)
	$(call run_stage,bpc_quad,synth,$(YOSYS) -c flow/lib/synth.tcl)
	@cat build/bpc_quad/reports/synth_cells.rpt

build/bpc_quad/floorplan.odb: build/bpc_quad/synth.v $(call content,flow/lib/floorplan.tcl) $(call content,flow/bpc_quad/floorplan.tcl) $(QUAD_SETUP) $(QUAD_SDC)
	$(call run_stage,bpc_quad,floorplan,$(OPENROAD_RUN) flow/lib/floorplan.tcl)

# spare cells, placed and fixed before global placement
build/bpc_quad/spares.odb: build/bpc_quad/floorplan.odb $(call content,flow/lib/spares.tcl flow/bpc_quad/spares.cfg) $(QUAD_SETUP) $(QUAD_SDC)
	$(call run_stage,bpc_quad,spares,$(OPENROAD_RUN) flow/lib/spares.tcl)
	@cat build/bpc_quad/reports/spares_summary.rpt

build/bpc_quad/place.odb: build/bpc_quad/spares.odb $(call content,flow/lib/place.tcl flow/lib/macro_diodes.tcl) $(QUAD_SETUP) $(QUAD_SDC)
	$(call run_stage,bpc_quad,place,$(OPENROAD_RUN) flow/lib/place.tcl)
	@cat build/bpc_quad/reports/place_summary.rpt

quad-cts: build/bpc_quad/cts.odb
quad-groute: build/bpc_quad/groute.odb
quad-diodes: build/bpc_quad/diodes.odb
quad-route: build/bpc_quad/route.odb
quad-eco: build/bpc_quad/eco.odb
quad-final: build/bpc_quad/final.gds

build/bpc_quad/cts.odb: build/bpc_quad/scan.odb $(call content,flow/lib/cts.tcl) $(QUAD_CLOCK) $(QUAD_SETUP) $(QUAD_SDC)
	$(call run_stage,bpc_quad,cts,$(OPENROAD_RUN) flow/lib/cts.tcl)
	@head -n 2 build/bpc_quad/reports/cts_summary.rpt
	@head -n 2 build/bpc_quad/reports/cts_clock.rpt
	@cat build/bpc_quad/reports/cts_hold_buffers.rpt

# Global route stops before saving when it overflows or misses timing by more
# than the level allows, so that detailed routing never starts from it.
build/bpc_quad/groute.odb: build/bpc_quad/cts.odb $(call content,flow/lib/global_route.tcl) $(QUAD_CLOCK) $(CLOCK_CHECKS) $(QUAD_SETUP) $(QUAD_SDC)
	$(call run_stage,bpc_quad,groute,$(OPENROAD_RUN) flow/lib/global_route.tcl)
	@head -n 2 build/bpc_quad/reports/groute_summary.rpt
	@cat build/bpc_quad/reports/groute_overflow.rpt build/bpc_quad/reports/groute_hold_buffers.rpt

# a diode beside every SRAM input, on the repaired netlist
build/bpc_quad/diodes.odb: build/bpc_quad/groute.odb $(call content,flow/lib/diodes.tcl flow/lib/macro_diodes.tcl) $(QUAD_SETUP)
	$(call run_stage,bpc_quad,diodes,$(OPENROAD_RUN) flow/lib/diodes.tcl)

build/bpc_quad/route.odb: build/bpc_quad/diodes.odb $(call content,flow/lib/route.tcl) $(QUAD_CLOCK) $(CLOCK_CHECKS) $(QUAD_SETUP) $(QUAD_SDC)
	$(call run_stage,bpc_quad,route,$(OPENROAD_RUN) flow/lib/route.tcl)
	@head -n 2 build/bpc_quad/reports/route_summary.rpt
	@cat build/bpc_quad/reports/route_check.rpt

# The ECO starts from the routed partition and the extraction that a session
# of its own writes, since extraction rewrites the wires that the ECO's
# router reads back.
build/bpc_quad/eco.odb: build/bpc_quad/route.odb $(call content,flow/bpc_quad/eco.tcl flow/lib/extract.tcl flow/lib/reroute.tcl flow/lib/macro_diodes.tcl \
    flow/lib/parasitics.tcl) $(QUAD_CLOCK) $(CLOCK_CHECKS) $(QUAD_SETUP) $(QUAD_SDC)
	$(call run_stage,bpc_quad,eco_round1_extract,env EXTRACT_SOURCE=route EXTRACT_BASE=eco_round1_before \
	  $(OPENROAD_RUN) flow/lib/extract.tcl)
	$(call run_stage,bpc_quad,eco_round1,env ECO_ROUND=1 $(OPENROAD_RUN) flow/bpc_quad/eco.tcl)
	@head -n 2 build/bpc_quad/reports/eco_round1_summary.rpt
	@cat build/bpc_quad/reports/eco_round1_check.rpt
	$(call run_stage,bpc_quad,eco_round2_extract,env EXTRACT_SOURCE=eco_round1 EXTRACT_BASE=eco_round2_before \
	  $(OPENROAD_RUN) flow/lib/extract.tcl)
	$(call run_stage,bpc_quad,eco_round2,env ECO_ROUND=2 $(OPENROAD_RUN) flow/bpc_quad/eco.tcl)
	@head -n 2 build/bpc_quad/reports/eco_round2_summary.rpt
	@cat build/bpc_quad/reports/eco_round2_check.rpt
	$(call run_stage,bpc_quad,eco_extract,env EXTRACT_SOURCE=eco_round2 EXTRACT_BASE=eco_before \
	  $(OPENROAD_RUN) flow/lib/extract.tcl)
	$(call run_stage,bpc_quad,eco,env ECO_ROUND=3 $(OPENROAD_RUN) flow/bpc_quad/eco.tcl)
	@head -n 2 build/bpc_quad/reports/eco_summary.rpt
	@cat build/bpc_quad/reports/eco_check.rpt

# hand-off: database, DEF, netlists, parasitics and pin order, then the GDS
KIT_ROOT = $(shell awk '$$1 == "kit_root" {print $$2}' build/lib/manifest.txt)
SRAM_GDS = $(shell awk '$$1 == "macro" && $$3 == "gds" {print $$4}' build/lib/manifest.txt)
CELL_GDS = $(KIT_ROOT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds

build/bpc_quad/final.odb build/bpc_quad/final.spef &: build/bpc_quad/eco.odb $(call content,flow/lib/final.tcl \
    flow/lib/parasitics.tcl) $(QUAD_CLOCK) $(CLOCK_CHECKS) $(QUAD_SETUP) $(QUAD_SDC)
	$(call run_stage,bpc_quad,final,env FINAL_SOURCE=eco $(OPENROAD_RUN) flow/lib/final.tcl)
	@head -n 2 build/bpc_quad/reports/final_summary.rpt

build/bpc_quad/final.gds: build/bpc_quad/final.odb $(call content,scripts/stream_gds.py)
	$(KLAYOUT_PYTHON) scripts/stream_gds.py build/bpc_quad/final.def $@ --top bpc_quad \
	  $(foreach lef,$(TECH_LEF) build/lib/sg13g2_bpc_stdcell.lef $(SRAM_LEFS),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS) $(SRAM_GDS),--gds $(gds))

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

quad-early-125: build/bpc_quad/place.odb
	signoff run signoff/bpc_quad_125.toml --early build/bpc_quad/place.odb --out build/signoff/bpc_quad_125.early

# each deliberate fault must stop the flow
quad-faults: build/bpc_quad/place.odb
	bash tests/faults/flow_faults.sh

# continuous integration: bpc_quad through placement, with its checks and a global route
ci-flow: quad-check quad-congestion
