# bpc_quad views and bpc_top through placement
.PHONY: quad-views top-synth top-floorplan top-place top-early pictures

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
TOP_RTL := $(wildcard rtl/*.sv)
TOP_SETUP := flow/bpc_top/setup.tcl flow/lib/common.tcl flow/lib/views.tcl flow/lib/partition.tcl
TOP_SDC := constraints/bpc_top.func.sdc constraints/bpc_top.shift.sdc

top-synth: build/bpc_top/synth.v
top-floorplan: build/bpc_top/floorplan.odb
top-place: build/bpc_top/place.odb

build/bpc_top/synth.v: $(TOP_RTL) flow/lib/synth.tcl $(TOP_SETUP) $(FLOW_LIB) $(QUAD_VIEW_DIR)/check.rpt
	$(call run_stage,bpc_top,synth,$(YOSYS) -c flow/lib/synth.tcl)
	@cat build/bpc_top/reports/synth_cells.rpt

build/bpc_top/floorplan.odb: build/bpc_top/synth.v flow/lib/floorplan.tcl flow/bpc_top/floorplan.tcl \
    flow/bpc_top/pin_order.cfg $(TOP_SETUP) $(TOP_SDC) $(QUAD_VIEW_DIR)/check.rpt
	$(call run_stage,bpc_top,floorplan,$(OPENROAD_RUN) flow/lib/floorplan.tcl)

build/bpc_top/place.odb: build/bpc_top/floorplan.odb flow/lib/place.tcl $(TOP_SETUP) $(TOP_SDC)
	$(call run_stage,bpc_top,place,$(OPENROAD_RUN) flow/lib/place.tcl)
	@cat build/bpc_top/reports/place_summary.rpt

# constraints and taps before routing
top-early: build/bpc_top/place.odb
	signoff run signoff/bpc_top.toml --early build/bpc_top/place.odb --out build/signoff/bpc_top.early

# layout pictures of the placed levels
# The script needs a Python with KLayout's module, which $PYTHON_EXE names here.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
TECH_LEF = $(shell awk '$$1 == "tech_lef" {print $$2}' build/lib/manifest.txt)
SRAM_LEFS = $(shell awk '$$1 == "macro" && $$3 == "lef" {print $$4}' build/lib/manifest.txt)

pictures: runs/bpc_quad_place.png runs/bpc_top_place.png

runs/bpc_quad_place.png: build/bpc_quad/place.odb scripts/layout_picture.py $(FLOW_LIB)
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $< $@ \
	  $(foreach lef,$(TECH_LEF) build/lib/sg13g2_bpc_stdcell.lef $(SRAM_LEFS),--lef $(lef))

runs/bpc_top_place.png: build/bpc_top/place.odb scripts/layout_picture.py $(QUAD_VIEW_DIR)/bpc_quad.lef
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $< $@ \
	  $(foreach lef,$(TECH_LEF) build/lib/sg13g2_bpc_stdcell.lef $(QUAD_VIEW_DIR)/bpc_quad.lef,--lef $(lef))
