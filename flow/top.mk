# bpc_quad views and bpc_top through placement
.PHONY: quad-views top-synth top-floorplan top-place top-early pictures final-pictures

# bpc_quad views
# The views come from the routed partition and its extracted parasitics.
# CI, which stops the partition at placement, takes them from place.odb with
# estimated parasitics instead.
QUAD_VIEW_SOURCE ?= build/bpc_quad/final.odb
QUAD_VIEW_SPEF = $(if $(filter %/final.odb,$(QUAD_VIEW_SOURCE)),build/bpc_quad/final.spef)
QUAD_VIEW_DIR := build/bpc_quad/views
QUAD_VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
QUAD_LIBS := $(foreach corner,$(QUAD_VIEW_CORNERS),$(QUAD_VIEW_DIR)/bpc_quad_$(corner).lib)
QUAD_VIEWS := $(QUAD_VIEW_DIR)/bpc_quad.lef $(QUAD_LIBS)

# One view of bpc_quad: $(1) view, $(2) command. Logs stay beside the views.
define run_view
	mkdir -p $(QUAD_VIEW_DIR)/logs
	set -o pipefail; LEVEL=bpc_quad VIEW=$(1) VIEW_SOURCE=$(QUAD_VIEW_SOURCE) VIEW_SPEF=$(QUAD_VIEW_SPEF) \
	  /usr/bin/time -f '$(TIME_FORMAT)' -o $(QUAD_VIEW_DIR)/logs/$(1).time \
	  $(2) 2>&1 | tee $(QUAD_VIEW_DIR)/logs/$(1).log >/dev/null || { tail -n 20 $(QUAD_VIEW_DIR)/logs/$(1).log; exit 1; }
	@echo "bpc_quad views $(1): $$(tail -n 1 $(QUAD_VIEW_DIR)/logs/$(1).time)"
endef

quad-views: $(QUAD_VIEW_DIR)/check.rpt

$(QUAD_VIEW_DIR)/bpc_quad.lef: $(QUAD_VIEW_SOURCE) $(call content,flow/lib/abstract.tcl) $(QUAD_SETUP)
	$(call run_view,lef,$(OPENROAD_RUN) flow/lib/abstract.tcl)

$(QUAD_VIEW_DIR)/bpc_quad_%.lib: $(QUAD_VIEW_SOURCE) $(call content,flow/lib/abstract.tcl) $(QUAD_SETUP) $(QUAD_SDC)
	$(call run_view,$*,$(OPENROAD_RUN) flow/lib/abstract.tcl)

$(QUAD_VIEW_DIR)/check.rpt: $(QUAD_VIEWS)
	$(call run_view,check,$(OPENROAD_RUN) flow/lib/abstract.tcl)

# bpc_top
TOP_SDC_FILES := constraints/bpc_top.func.sdc constraints/bpc_top.shift.sdc
TOP_RTL := $(call content,$(wildcard rtl/*.sv))
TOP_SETUP := $(call content,flow/bpc_top/setup.tcl flow/lib/common.tcl flow/lib/views.tcl flow/lib/partition.tcl)
TOP_SDC := $(call content,$(TOP_SDC_FILES))
TOP_CLOCK := $(call content,flow/bpc_top/clock.tcl flow/lib/clock_tree.tcl flow/bpc_top/reports.tcl)

# The partition's LEF and timing views both decide the top from synthesis
# on, since placement, its repairs and scan are timing-driven through the
# partition's arcs. A top placed on the placed partition's views
# (QUAD_VIEW_SOURCE=build/bpc_quad/place.odb, as in CI) is placed again on
# the routed partition's.
QUAD_LEF_STAMP := $(call content,$(QUAD_VIEW_DIR)/bpc_quad.lef)
QUAD_LIB_STAMPS := $(call content,$(QUAD_LIBS))
QUAD_VIEW_STAMPS := $(QUAD_LEF_STAMP) $(QUAD_LIB_STAMPS)
$(QUAD_LEF_STAMP) $(QUAD_LIB_STAMPS): $(QUAD_VIEW_DIR)/check.rpt

top-synth: build/bpc_top/synth.v
top-floorplan: build/bpc_top/floorplan.odb
top-place: build/bpc_top/place.odb

build/bpc_top/synth.v: $(TOP_RTL) $(call content,flow/lib/synth.tcl) $(TOP_SETUP) $(FLOW_LIB) $(QUAD_VIEW_STAMPS)
	$(call run_stage,bpc_top,synth,$(YOSYS) -c flow/lib/synth.tcl)
	@cat build/bpc_top/reports/synth_cells.rpt

build/bpc_top/floorplan.odb: build/bpc_top/synth.v $(call content,flow/lib/floorplan.tcl flow/bpc_top/floorplan.tcl \
    flow/bpc_top/pin_order.cfg) $(TOP_SETUP) $(TOP_SDC) $(QUAD_VIEW_STAMPS)
	$(call run_stage,bpc_top,floorplan,$(OPENROAD_RUN) flow/lib/floorplan.tcl)

build/bpc_top/place.odb: build/bpc_top/floorplan.odb $(call content,flow/lib/place.tcl) $(TOP_SETUP) $(TOP_SDC) $(QUAD_VIEW_STAMPS)
	$(call run_stage,bpc_top,place,$(OPENROAD_RUN) flow/lib/place.tcl)
	@cat build/bpc_top/reports/place_summary.rpt

# clock trees, routing and hand-off of the top, on the routed partition's views
.PHONY: top-cts top-groute top-route top-route-check top-final
top-cts: build/bpc_top/cts.odb
top-groute: build/bpc_top/groute.odb
top-route: build/bpc_top/route.odb
top-final: build/bpc_top/final.gds

build/bpc_top/cts.odb: build/bpc_top/scan.odb $(call content,flow/lib/top_cts.tcl) $(TOP_CLOCK) $(TOP_SETUP) $(TOP_SDC) \
    $(QUAD_LEF_STAMP) $(QUAD_LIB_STAMPS)
	$(call run_stage,bpc_top,cts,$(OPENROAD_RUN) flow/lib/top_cts.tcl)
	@cat build/bpc_top/reports/cts_top_clock.rpt build/bpc_top/reports/cts_hold_buffers.rpt

build/bpc_top/groute.odb: build/bpc_top/cts.odb $(call content,flow/lib/global_route.tcl flow/bpc_top/diodes.tcl) $(TOP_CLOCK) \
    $(CLOCK_CHECKS) $(TOP_SETUP) $(TOP_SDC)
	$(call run_stage,bpc_top,groute,$(OPENROAD_RUN) flow/lib/global_route.tcl)
	$(call run_stage,bpc_top,groute_diodes,$(OPENROAD_RUN) flow/bpc_top/diodes.tcl)
	@head -n 2 build/bpc_top/reports/groute_summary.rpt
	@cat build/bpc_top/reports/groute_overflow.rpt build/bpc_top/reports/groute_hold_buffers.rpt

build/bpc_top/route.odb: build/bpc_top/groute.odb $(call content,flow/lib/route.tcl) $(TOP_CLOCK) $(CLOCK_CHECKS) \
    $(TOP_SETUP) $(TOP_SDC)
	$(call run_stage,bpc_top,route,$(OPENROAD_RUN) flow/lib/route.tcl)
	@head -n 2 build/bpc_top/reports/route_summary.rpt
	@cat build/bpc_top/reports/route_check.rpt

# The routed top's own checks (clock arrivals, cells, the partitions' diodes)
# stand apart, so that a miss keeps the routed database.
top-route-check: build/bpc_top/route.odb
	$(call run_stage,bpc_top,route_check,$(OPENROAD_RUN) flow/bpc_top/route_check.tcl)

# The ECO round repairs on the routed top's scaled extraction and routes the
# top again.
.PHONY: top-eco
top-eco: build/bpc_top/eco.odb
build/bpc_top/eco.odb: build/bpc_top/route.odb $(call content,flow/bpc_top/eco.tcl flow/lib/reroute.tcl \
    flow/lib/parasitics.tcl) $(TOP_CLOCK) $(CLOCK_CHECKS) $(TOP_SETUP) $(TOP_SDC)
	$(call run_stage,bpc_top,eco,$(OPENROAD_RUN) flow/bpc_top/eco.tcl)
	@head -n 2 build/bpc_top/reports/eco_summary.rpt
	@cat build/bpc_top/reports/eco_check.rpt

build/bpc_top/final.odb build/bpc_top/final.spef: build/bpc_top/eco.odb $(call content,flow/lib/final.tcl flow/lib/parasitics.tcl) $(TOP_CLOCK) $(CLOCK_CHECKS) $(TOP_SETUP) $(TOP_SDC)
	$(call run_stage,bpc_top,final,env FINAL_SOURCE=eco $(OPENROAD_RUN) flow/lib/final.tcl)
	@head -n 2 build/bpc_top/reports/final_summary.rpt

# The top's GDS takes the partition's own GDS for its four instances.
build/bpc_top/final.gds: build/bpc_top/final.odb build/bpc_quad/final.gds $(call content,scripts/stream_gds.py)
	$(KLAYOUT_PYTHON) scripts/stream_gds.py build/bpc_top/final.def $@ --top bpc_top \
	  $(foreach lef,$(TECH_LEF) build/lib/sg13g2_bpc_stdcell.lef $(QUAD_VIEW_DIR)/bpc_quad.lef,--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS) build/bpc_quad/final.gds,--gds $(gds))

# constraints and taps before routing
top-early: build/bpc_top/place.odb
	signoff run signoff/bpc_top.toml --early build/bpc_top/place.odb --out build/signoff/bpc_top.early

# layout pictures of the placed levels
# The script needs a Python with KLayout's module, which $PYTHON_EXE names here.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
TECH_LEF = $(shell awk '$$1 == "tech_lef" {print $$2}' build/lib/manifest.txt)
SRAM_LEFS = $(shell awk '$$1 == "macro" && $$3 == "lef" {print $$4}' build/lib/manifest.txt)

pictures: runs/bpc_quad_place.png runs/bpc_top_place.png

# pictures of the routed levels
final-pictures: runs/bpc_quad_route.png runs/bpc_top_route.png

runs/bpc_quad_route.png: build/bpc_quad/final.odb scripts/layout_picture.py $(FLOW_LIB)
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $< $@ \
	  $(foreach lef,$(TECH_LEF) build/lib/sg13g2_bpc_stdcell.lef $(SRAM_LEFS),--lef $(lef))

runs/bpc_top_route.png: build/bpc_top/final.odb scripts/layout_picture.py $(QUAD_VIEW_DIR)/bpc_quad.lef
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $< $@ \
	  $(foreach lef,$(TECH_LEF) build/lib/sg13g2_bpc_stdcell.lef $(QUAD_VIEW_DIR)/bpc_quad.lef,--lef $(lef))

runs/bpc_quad_place.png: build/bpc_quad/place.odb scripts/layout_picture.py $(FLOW_LIB)
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $< $@ \
	  $(foreach lef,$(TECH_LEF) build/lib/sg13g2_bpc_stdcell.lef $(SRAM_LEFS),--lef $(lef))

runs/bpc_top_place.png: build/bpc_top/place.odb scripts/layout_picture.py $(QUAD_VIEW_DIR)/bpc_quad.lef
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $< $@ \
	  $(foreach lef,$(TECH_LEF) build/lib/sg13g2_bpc_stdcell.lef $(QUAD_VIEW_DIR)/bpc_quad.lef,--lef $(lef))

# Feed points of the top's supplies for sign-off's IR drop, where the chip's
# TopMetal2 straps (as the integration notes state them) cross the top's
# TopMetal1 straps. The file is committed with its generator.
.PHONY: power-sources
power-sources: build/bpc_top/final.odb
	$(PYTHON) scripts/power_sources.py build/bpc_top/final.def signoff/bpc_top.power.toml

# bpc_top views and hand-off
# The same script as the partition's views, on the routed top, one session
# a corner. The partitions stand in the top's views as their own Liberty.
TOP_VIEW_DIR := build/bpc_top/views
TOP_LIBS := $(foreach corner,$(QUAD_VIEW_CORNERS),$(TOP_VIEW_DIR)/bpc_top_$(corner).lib)
TOP_VIEWS := $(TOP_VIEW_DIR)/bpc_top.lef $(TOP_LIBS)

define run_top_view
	mkdir -p $(TOP_VIEW_DIR)/logs
	set -o pipefail; LEVEL=bpc_top VIEW=$(1) VIEW_SOURCE=build/bpc_top/final.odb VIEW_SPEF=build/bpc_top/final.spef \
	  /usr/bin/time -f '$(TIME_FORMAT)' -o $(TOP_VIEW_DIR)/logs/$(1).time \
	  $(OPENROAD_RUN) flow/lib/abstract.tcl 2>&1 | tee $(TOP_VIEW_DIR)/logs/$(1).log >/dev/null \
	  || { tail -n 20 $(TOP_VIEW_DIR)/logs/$(1).log; exit 1; }
	@echo "bpc_top views $(1): $$(tail -n 1 $(TOP_VIEW_DIR)/logs/$(1).time)"
endef

.PHONY: top-views top-handoff
top-views: $(TOP_VIEW_DIR)/check.rpt

$(TOP_VIEW_DIR)/bpc_top.lef: build/bpc_top/final.odb $(call content,flow/lib/abstract.tcl) $(TOP_SETUP)
	$(call run_top_view,lef)

$(TOP_VIEW_DIR)/bpc_top_%.lib: build/bpc_top/final.odb build/bpc_top/final.spef $(call content,flow/lib/abstract.tcl) \
    $(TOP_SETUP) $(TOP_SDC) $(QUAD_LIB_STAMPS)
	$(call run_top_view,$*)

$(TOP_VIEW_DIR)/check.rpt: $(TOP_VIEWS)
	$(call run_top_view,check)

TOP_HANDOFF := build/bpc_top/handoff
top-handoff: build/bpc_top/final.gds $(TOP_VIEW_DIR)/check.rpt
	rm -rf $(TOP_HANDOFF) && mkdir -p $(TOP_HANDOFF)
	cp build/bpc_top/final.gds $(TOP_HANDOFF)/bpc_top.gds
	cp build/bpc_top/final.v $(TOP_HANDOFF)/bpc_top.v
	cp build/bpc_top/final.spef $(TOP_HANDOFF)/bpc_top.spef
	cp build/bpc_top/final.pins $(TOP_HANDOFF)/bpc_top.pins
	cp $(TOP_VIEWS) $(TOP_SDC_FILES) $(TOP_HANDOFF)/
	ls -l $(TOP_HANDOFF)
