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
top-spares: build/bpc_top/spares.odb
top-place: build/bpc_top/place.odb

build/bpc_top/synth.v: $(TOP_RTL) $(call content,flow/lib/synth.tcl) $(TOP_SETUP) $(FLOW_LIB) $(QUAD_VIEW_STAMPS)
	$(call run_stage,bpc_top,synth,$(YOSYS) -c flow/lib/synth.tcl)
	@cat build/bpc_top/reports/synth_cells.rpt

build/bpc_top/floorplan.odb: build/bpc_top/synth.v $(call content,flow/lib/floorplan.tcl flow/bpc_top/floorplan.tcl \
    flow/bpc_top/pin_order.cfg) $(TOP_SETUP) $(TOP_SDC) $(QUAD_VIEW_STAMPS)
	$(call run_stage,bpc_top,floorplan,$(OPENROAD_RUN) flow/lib/floorplan.tcl)

# spare cells, placed and fixed before global placement
build/bpc_top/spares.odb: build/bpc_top/floorplan.odb $(call content,flow/lib/spares.tcl flow/bpc_top/spares.cfg) $(TOP_SETUP) $(TOP_SDC) \
    $(QUAD_VIEW_STAMPS)
	$(call run_stage,bpc_top,spares,$(OPENROAD_RUN) flow/lib/spares.tcl)
	@cat build/bpc_top/reports/spares_summary.rpt

build/bpc_top/place.odb: build/bpc_top/spares.odb $(call content,flow/lib/place.tcl flow/lib/macro_diodes.tcl) $(TOP_SETUP) $(TOP_SDC) $(QUAD_VIEW_STAMPS)
	$(call run_stage,bpc_top,place,$(OPENROAD_RUN) flow/lib/place.tcl)
	@cat build/bpc_top/reports/place_summary.rpt

# clock trees, routing and hand-off of the top, on the routed partition's views
.PHONY: top-cts top-groute top-diodes top-route top-route-check top-final
top-cts: build/bpc_top/cts.odb
top-groute: build/bpc_top/groute.odb
top-diodes: build/bpc_top/diodes.odb
top-route: build/bpc_top/route.odb
top-final: build/bpc_top/final.gds

build/bpc_top/cts.odb: build/bpc_top/scan.odb $(call content,flow/lib/top_cts.tcl flow/lib/macro_diodes.tcl) $(TOP_CLOCK) $(TOP_SETUP) $(TOP_SDC) \
    $(QUAD_LEF_STAMP) $(QUAD_LIB_STAMPS)
	$(call run_stage,bpc_top,cts,$(OPENROAD_RUN) flow/lib/top_cts.tcl)
	@cat build/bpc_top/reports/cts_top_clock.rpt build/bpc_top/reports/cts_hold_buffers.rpt

build/bpc_top/groute.odb: build/bpc_top/cts.odb $(call content,flow/lib/global_route.tcl) $(TOP_CLOCK) \
    $(CLOCK_CHECKS) $(TOP_SETUP) $(TOP_SDC)
	$(call run_stage,bpc_top,groute,$(OPENROAD_RUN) flow/lib/global_route.tcl)
	@head -n 2 build/bpc_top/reports/groute_summary.rpt
	@cat build/bpc_top/reports/groute_overflow.rpt build/bpc_top/reports/groute_hold_buffers.rpt

# a diode beside every partition input and every gate that a partition
# output drives, on the repaired netlist
build/bpc_top/diodes.odb: build/bpc_top/groute.odb $(call content,flow/lib/diodes.tcl flow/lib/macro_diodes.tcl) $(TOP_SETUP)
	$(call run_stage,bpc_top,diodes,$(OPENROAD_RUN) flow/lib/diodes.tcl)

build/bpc_top/route.odb: build/bpc_top/diodes.odb $(call content,flow/lib/route.tcl) $(TOP_CLOCK) $(CLOCK_CHECKS) \
    $(TOP_SETUP) $(TOP_SDC)
	$(call run_stage,bpc_top,route,$(OPENROAD_RUN) flow/lib/route.tcl)
	@head -n 2 build/bpc_top/reports/route_summary.rpt
	@cat build/bpc_top/reports/route_check.rpt

# The routed top's own checks (clock arrivals, cells, the partitions' diodes)
# stand apart, so that a miss keeps the routed database.
top-route-check: build/bpc_top/route.odb
	$(call run_stage,bpc_top,route_check,$(OPENROAD_RUN) flow/bpc_top/route_check.tcl)

# The ECO round repairs on the routed top's scaled extraction, which a
# session of its own writes, and routes the changed nets.
.PHONY: top-eco
top-eco: build/bpc_top/eco.odb
build/bpc_top/eco.odb: build/bpc_top/route.odb $(call content,flow/bpc_top/eco.tcl flow/lib/reroute.tcl flow/lib/macro_diodes.tcl \
    flow/lib/parasitics.tcl flow/lib/extract.tcl) $(TOP_CLOCK) $(CLOCK_CHECKS) $(TOP_SETUP) $(TOP_SDC)
	$(call run_stage,bpc_top,eco_extract,env EXTRACT_SOURCE=route EXTRACT_BASE=eco_before $(OPENROAD_RUN) flow/lib/extract.tcl)
	$(call run_stage,bpc_top,eco,$(OPENROAD_RUN) flow/bpc_top/eco.tcl)
	@head -n 2 build/bpc_top/reports/eco_summary.rpt
	@cat build/bpc_top/reports/eco_check.rpt

build/bpc_top/final.odb build/bpc_top/final.spef &: build/bpc_top/eco.odb $(call content,flow/lib/final.tcl flow/lib/parasitics.tcl) $(TOP_CLOCK) $(CLOCK_CHECKS) $(TOP_SETUP) $(TOP_SDC)
	$(call run_stage,bpc_top,final,env FINAL_SOURCE=eco $(OPENROAD_RUN) flow/lib/final.tcl)
	@head -n 2 build/bpc_top/reports/final_summary.rpt

# The top's GDS takes the partition's own GDS for its four instances.
build/bpc_top/final.gds: build/bpc_top/final.odb build/bpc_quad/final.gds $(call content,scripts/stream_gds.py)
	$(KLAYOUT_PYTHON) scripts/stream_gds.py build/bpc_top/final.def $@ --top bpc_top \
	  $(foreach lef,$(TECH_LEF) build/lib/sg13g2_bpc_stdcell.lef $(QUAD_VIEW_DIR)/bpc_quad.lef,--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS) build/bpc_quad/final.gds,--gds $(gds))

# the top's floorplan against the plan, before placement
.PHONY: top-check top-check-test
top-check: build/bpc_top/floorplan.odb
	$(call run_stage,bpc_top,check,$(OPENROAD_RUN) scripts/check_top_floorplan.tcl)
	@cat build/bpc_top/reports/check_top_floorplan.rpt

top-check-test: build/bpc_top/floorplan.odb
	bash tests/test_top_floorplan_check.sh

# constraints and taps before routing
top-early: build/bpc_top/place.odb
	signoff run signoff/bpc_top.toml --early build/bpc_top/place.odb --out build/signoff/bpc_top.early

# layout pictures of the placed levels, cells coloured by unit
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

runs/bpc_top_route.png: build/bpc_top/final.odb scripts/layout_picture.py $(QUAD_VIEW_DIR)/bpc_quad.lef $(QUAD_VIEW_SOURCE)
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $< $@ --inside $(QUAD_VIEW_SOURCE) \
	  $(foreach lef,$(TECH_LEF) build/lib/sg13g2_bpc_stdcell.lef $(QUAD_VIEW_DIR)/bpc_quad.lef $(SRAM_LEFS),--lef $(lef))

runs/bpc_quad_place.png: build/bpc_quad/place.odb scripts/layout_picture.py $(FLOW_LIB)
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $< $@ \
	  $(foreach lef,$(TECH_LEF) build/lib/sg13g2_bpc_stdcell.lef $(SRAM_LEFS),--lef $(lef))

runs/bpc_top_place.png: build/bpc_top/place.odb scripts/layout_picture.py $(QUAD_VIEW_DIR)/bpc_quad.lef $(QUAD_VIEW_SOURCE)
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $< $@ --inside $(QUAD_VIEW_SOURCE) \
	  $(foreach lef,$(TECH_LEF) build/lib/sg13g2_bpc_stdcell.lef $(QUAD_VIEW_DIR)/bpc_quad.lef $(SRAM_LEFS),--lef $(lef))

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

.PHONY: top-views
top-views: $(TOP_VIEW_DIR)/check.rpt

$(TOP_VIEW_DIR)/bpc_top.lef: build/bpc_top/final.odb $(call content,flow/lib/abstract.tcl) $(TOP_SETUP)
	$(call run_top_view,lef)

$(TOP_VIEW_DIR)/bpc_top_%.lib: build/bpc_top/final.odb build/bpc_top/final.spef $(call content,flow/lib/abstract.tcl) \
    $(TOP_SETUP) $(TOP_SDC) $(QUAD_LIB_STAMPS)
	$(call run_top_view,$*)

$(TOP_VIEW_DIR)/check.rpt: $(TOP_VIEWS)
	$(call run_top_view,check)

# hand-off set of each level
.PHONY: handoff quad-handoff top-handoff
HANDOFF_DIR := build/handoff
SPEF_CORNERS := slow_1p08V_125C fast_1p32V_m40C

# The final stage writes these after its database, in the same session.
# final.spef is left out of the hand-off's prerequisites: it shares the
# final rule with final.odb without being grouped, so asking for both can
# run the stage twice under -j.
FINAL_FILES := final.v final_pg.v final.def final.pins $(foreach corner,$(SPEF_CORNERS),final.$(corner).spef)
$(addprefix build/bpc_quad/,$(FINAL_FILES)): build/bpc_quad/final.odb ;
$(addprefix build/bpc_top/,$(FINAL_FILES)): build/bpc_top/final.odb ;

# The 125 MHz grade's SDC of a level and mode: $(1) level, $(2) mode, $(3)
# the variable that holds the core period. The committed SDC takes it from
# CORE_PERIOD, 8.51 ns by default, and the copy has 8.0 ns written in.
define grade_sdc
sed -e 's/^set $(3) 8.51$$/set $(3) 8.0/' \
	  -e '1s/^# \(.*\)$$/# \1, 125 MHz grade (core period 8.0 ns), written by make handoff/' \
	  constraints/$(1).$(2).sdc > $(HANDOFF_DIR)/$(1)/$(1).$(2)_125.sdc
	grep -q '^set $(3) 8.0$$' $(HANDOFF_DIR)/$(1)/$(1).$(2)_125.sdc
endef

# One level's files: $(1) level. The nominal extraction (final.spef) is the
# typical corner's, since the flow scales it by 1.0 there.
define handoff_files
	rm -rf $(HANDOFF_DIR)/$(1) && mkdir -p $(HANDOFF_DIR)/$(1)
	cp build/$(1)/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp build/$(1)/views/$(1).lef $(foreach corner,$(QUAD_VIEW_CORNERS),build/$(1)/views/$(1)_$(corner).lib) \
	  $(HANDOFF_DIR)/$(1)/
	cp build/$(1)/final.v $(HANDOFF_DIR)/$(1)/$(1).v
	cp build/$(1)/final_pg.v $(HANDOFF_DIR)/$(1)/$(1)_pg.v
	$(foreach corner,$(SPEF_CORNERS),cp build/$(1)/final.$(corner).spef $(HANDOFF_DIR)/$(1)/$(1).$(corner).spef;) \
	  cp build/$(1)/final.spef $(HANDOFF_DIR)/$(1)/$(1).typ_1p20V_25C.spef
	cp constraints/$(1).func.sdc constraints/$(1).shift.sdc $(HANDOFF_DIR)/$(1)/
	$(call grade_sdc,$(1),func,core_period)
	cp build/$(1)/final.pins $(HANDOFF_DIR)/$(1)/$(1).pins
endef

# One level's checks and manifest: $(1) level, $(2) netlists of the
# partition that the census links, $(3) more options of the views check.
define handoff_checks
$(PYTHON) scripts/check_views.py --top $(1) --pins $(HANDOFF_DIR)/$(1)/$(1).pins \
  --lef $(HANDOFF_DIR)/$(1)/$(1).lef --netlist $(HANDOFF_DIR)/$(1)/$(1).v \
  --power-netlist $(HANDOFF_DIR)/$(1)/$(1)_pg.v \
  $(foreach corner,$(QUAD_VIEW_CORNERS),--liberty $(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib) $(3) \
  -o $(HANDOFF_DIR)/$(1)/$(1).views.rpt || status=1; \
$(KLAYOUT_PYTHON) scripts/census.py -o $(HANDOFF_DIR)/$(1)/$(1).census.rpt --top $(1) \
  --gds $(HANDOFF_DIR)/$(1)/$(1).gds --gds-top $(1) $(HANDOFF_DIR)/$(1)/$(1).v $(2) || status=1; \
$(KLAYOUT_PYTHON) scripts/census.py -o $(HANDOFF_DIR)/$(1)/$(1)_pg.census.rpt --top $(1) \
  $(HANDOFF_DIR)/$(1)/$(1)_pg.v $(patsubst %.v,%_pg.v,$(2)) || status=1; \
$(PYTHON) scripts/handoff_manifest.py $(HANDOFF_DIR)/$(1) --level $(1) || status=1;
endef

# quad-handoff and top-handoff copy a level's files. The checks and the
# manifests of both levels follow in handoff, each running even when one
# before it fails, so that both sets are complete either way.
handoff: quad-handoff top-handoff
	status=0; \
	  $(call handoff_checks,bpc_quad,,) \
	  $(call handoff_checks,bpc_top,$(HANDOFF_DIR)/bpc_quad/bpc_quad.v,--pin-order $(HANDOFF_DIR)/bpc_top/bpc_top.pin_order.cfg) \
	  exit $$status

# The partition's views must come from its routed database here, never from
# the placed one that CI uses.
quad-handoff: build/bpc_quad/final.gds $(addprefix build/bpc_quad/,$(FINAL_FILES)) $(QUAD_VIEW_DIR)/check.rpt \
    $(QUAD_SDC_FILES)
	@[ "$(QUAD_VIEW_SOURCE)" = build/bpc_quad/final.odb ] || \
	  { echo "hand-off: the partition's views come from $(QUAD_VIEW_SOURCE), not build/bpc_quad/final.odb"; exit 1; }
	$(call handoff_files,bpc_quad)

top-handoff: build/bpc_top/final.gds $(addprefix build/bpc_top/,$(FINAL_FILES)) $(TOP_VIEW_DIR)/check.rpt \
    $(TOP_SDC_FILES) flow/bpc_top/pin_order.cfg
	$(call handoff_files,bpc_top)
	cp flow/bpc_top/pin_order.cfg $(HANDOFF_DIR)/bpc_top/bpc_top.pin_order.cfg
	$(call grade_sdc,bpc_top,shift,crossing_bound)
