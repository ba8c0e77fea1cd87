# ECO beam_off on release 1.1's layouts
#
# The patches go into a copy of the project's sources under build/, where
# the frozen flow scripts run unchanged on the patched RTL, model, bench and
# constraints. Each stage writes into the copy's own build folder, and the
# 1.1 databases that make rebuilds are the start.
.PHONY: beam-off beam-off-root beam-off-quad beam-off-top beam-off-views

ECO_ROOT := build/beam_off/root
ECO_QUAD := $(ECO_ROOT)/build/bpc_quad
ECO_TOP := $(ECO_ROOT)/build/bpc_top
ECO_PATCHES := eco/beam_off/rtl.patch eco/beam_off/bench.patch eco/beam_off/budget.patch
ECO_SOURCES := $(wildcard rtl/*.sv) tb/bpc_tb.sv model/bpc_model.py tests/make_cases.py designs/bpc_quad.json \
  design.json $(QUAD_SDC_FILES) $(TOP_SDC_FILES)

beam-off: beam-off-quad beam-off-top
beam-off-root: $(ECO_ROOT)/.done

# the patched copy
# Sources are copied over the last copy, so that a stage of the copy is
# redone only where a file's content changed.
$(ECO_ROOT)/.done: $(call content,$(ECO_PATCHES) $(ECO_SOURCES))
	rm -rf $(ECO_ROOT).new && mkdir -p $(ECO_ROOT).new $(ECO_ROOT)/build
	cp -r rtl tb model tests designs design.json constraints $(ECO_ROOT).new/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_ROOT).new -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO_ROOT).new && $(PYTHON) tests/make_cases.py beam_off
	for folder in rtl tb model tests designs constraints; do \
	  rsync -rc --delete $(ECO_ROOT).new/$$folder/ $(ECO_ROOT)/$$folder/ || exit 1; \
	done
	rsync -c $(ECO_ROOT).new/design.json $(ECO_ROOT)/design.json
	rm -rf $(ECO_ROOT).new
	ln -sfn $(CURDIR)/flow $(ECO_ROOT)/flow
	ln -sfn $(CURDIR)/scripts $(ECO_ROOT)/scripts
	ln -sfn $(CURDIR)/eco $(ECO_ROOT)/eco
	ln -sfn $(CURDIR)/build/lib $(ECO_ROOT)/build/lib
	touch $@

# A file of the copy exists once the copy is made.
$(addprefix $(ECO_ROOT)/,$(ECO_SOURCES)): $(ECO_ROOT)/.done ;
build/stamps/$(ECO_ROOT)/%.sha256: $(ECO_ROOT)/.done FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(ECO_ROOT)/$* > $@.new
	@if [ ! -f $@ ]; then touch -d @0 $@.new; mv $@.new $@; \
	  elif cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

ECO_QUAD_RTL := $(call content,$(addprefix $(ECO_ROOT)/,$(wildcard rtl/*.sv)))
# The ECO's stages read the functional constraints alone.
ECO_QUAD_SDC := $(call content,$(ECO_ROOT)/constraints/bpc_quad.func.sdc)
ECO_SCRIPT := $(call content,eco/beam_off/eco.tcl flow/lib/reroute.tcl flow/lib/parasitics.tcl flow/lib/extract.tcl)

# One stage in the copy: $(1) level, $(2) stage, $(3) command.
define eco_stage
	mkdir -p $(ECO_ROOT)/build/$(1)/logs $(ECO_ROOT)/build/$(1)/reports
	set -o pipefail; cd $(ECO_ROOT) && LEVEL=$(1) /usr/bin/time -f '$(TIME_FORMAT)' -o build/$(1)/logs/$(2).time \
	  $(3) 2>&1 | tee build/$(1)/logs/$(2).log >/dev/null || { tail -n 20 build/$(1)/logs/$(2).log; exit 1; }
	@echo "beam_off $(1) $(2): $$(tail -n 1 $(ECO_ROOT)/build/$(1)/logs/$(2).time)"
endef

# bpc_quad
# The patched RTL's netlist is the reference of equivalence.
$(ECO_QUAD)/synth.v: $(ECO_QUAD_RTL) $(call content,flow/lib/synth.tcl) $(QUAD_SETUP) $(FLOW_LIB)
	$(call eco_stage,bpc_quad,synth,$(YOSYS) -c flow/lib/synth.tcl)
	@cat $(ECO_QUAD)/reports/synth_cells.rpt

# 1.1's final partition and its extraction are the start.
$(ECO_QUAD)/start.odb: build/bpc_quad/final.odb $(ECO_ROOT)/.done
	mkdir -p $(ECO_QUAD)
	$(foreach corner,slow_1p08V_125C fast_1p32V_m40C,\
	  ln -sfn $(CURDIR)/build/bpc_quad/final.$(corner).spef $(ECO_QUAD)/start_extracted.$(corner).spef;)
	ln -sfn $(CURDIR)/build/bpc_quad/final.odb $@

# The floorplan check of the patched copy reads 1.1's floorplan and placement.
$(ECO_QUAD)/floorplan.odb $(ECO_QUAD)/place.odb: $(ECO_QUAD)/%.odb: build/bpc_quad/%.odb $(ECO_ROOT)/.done
	mkdir -p $(ECO_QUAD)
	ln -sfn $(CURDIR)/$< $@

$(ECO_QUAD)/edit.odb: $(ECO_QUAD)/start.odb $(ECO_SCRIPT) $(QUAD_CLOCK) $(CLOCK_CHECKS) $(QUAD_SETUP) $(ECO_QUAD_SDC)
	$(call eco_stage,bpc_quad,eco_edit,env ECO_STEP=edit $(OPENROAD_RUN) eco/beam_off/eco.tcl)
	@cat $(ECO_QUAD)/reports/edit_check.rpt $(ECO_QUAD)/reports/edit_cells_added.rpt
	$(call eco_stage,bpc_quad,eco_edit_extract,env EXTRACT_SOURCE=edit EXTRACT_BASE=edit_extracted \
	  $(OPENROAD_RUN) flow/lib/extract.tcl)

$(ECO_QUAD)/repair.odb: $(ECO_QUAD)/edit.odb $(ECO_SCRIPT) $(QUAD_CLOCK) $(CLOCK_CHECKS) $(QUAD_SETUP) $(ECO_QUAD_SDC)
	$(call eco_stage,bpc_quad,eco_repair,env ECO_STEP=repair $(OPENROAD_RUN) eco/beam_off/eco.tcl)
	@cat $(ECO_QUAD)/reports/repair_check.rpt $(ECO_QUAD)/reports/repair_cells_added.rpt

$(ECO_QUAD)/final.odb: $(ECO_QUAD)/repair.odb $(call content,flow/lib/final.tcl flow/lib/parasitics.tcl) $(QUAD_CLOCK) \
    $(CLOCK_CHECKS) $(QUAD_SETUP) $(ECO_QUAD_SDC)
	$(call eco_stage,bpc_quad,final,env FINAL_SOURCE=repair $(OPENROAD_RUN) flow/lib/final.tcl)
	@head -n 2 $(ECO_QUAD)/reports/final_summary.rpt

ECO_QUAD_FINAL_FILES := final.v final_pg.v final.def final.pins final.spef \
  $(foreach corner,$(SPEF_CORNERS),final.$(corner).spef)
$(addprefix $(ECO_QUAD)/,$(ECO_QUAD_FINAL_FILES)): $(ECO_QUAD)/final.odb ;

$(ECO_QUAD)/final.gds: $(ECO_QUAD)/final.odb $(call content,scripts/stream_gds.py)
	$(KLAYOUT_PYTHON) scripts/stream_gds.py $(ECO_QUAD)/final.def $@ --top bpc_quad \
	  $(foreach lef,$(TECH_LEF) build/lib/sg13g2_bpc_stdcell.lef $(SRAM_LEFS),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS) $(SRAM_GDS),--gds $(gds))

# views, one session a corner
ECO_QUAD_VIEWS := $(ECO_QUAD)/views/bpc_quad.lef $(foreach corner,$(QUAD_VIEW_CORNERS),$(ECO_QUAD)/views/bpc_quad_$(corner).lib)
ECO_VIEW_ENV = env VIEW=$(1) VIEW_SOURCE=build/$(2)/final.odb VIEW_SPEF=build/$(2)/final.spef

$(ECO_QUAD)/views/bpc_quad.lef: $(ECO_QUAD)/final.odb $(call content,flow/lib/abstract.tcl) $(QUAD_SETUP)
	$(call eco_stage,bpc_quad,view_lef,$(call ECO_VIEW_ENV,lef,bpc_quad) $(OPENROAD_RUN) flow/lib/abstract.tcl)

$(ECO_QUAD)/views/bpc_quad_%.lib: $(ECO_QUAD)/final.odb $(call content,flow/lib/abstract.tcl) $(QUAD_SETUP) $(ECO_QUAD_SDC)
	$(call eco_stage,bpc_quad,view_$*,$(call ECO_VIEW_ENV,$*,bpc_quad) $(OPENROAD_RUN) flow/lib/abstract.tcl)

$(ECO_QUAD)/views/check.rpt: $(ECO_QUAD_VIEWS)
	$(call eco_stage,bpc_quad,view_check,$(call ECO_VIEW_ENV,check,bpc_quad) $(OPENROAD_RUN) flow/lib/abstract.tcl)

# endpoint slacks of the start and of the ECO'd partition, one session each
$(ECO_QUAD)/reports/start_slacks.txt: $(ECO_QUAD)/start.odb $(call content,eco/beam_off/endpoint_slacks.tcl) \
    $(QUAD_SETUP) $(ECO_QUAD_SDC)
	$(call eco_stage,bpc_quad,slacks_start,env SLACK_SOURCE=start SLACK_PARASITICS=start_extracted \
	  SLACK_REPORT=build/bpc_quad/reports/start_slacks.txt $(OPENROAD_RUN) eco/beam_off/endpoint_slacks.tcl)

$(ECO_QUAD)/reports/final_slacks.txt: $(ECO_QUAD)/final.odb $(call content,eco/beam_off/endpoint_slacks.tcl) \
    $(QUAD_SETUP) $(ECO_QUAD_SDC)
	$(call eco_stage,bpc_quad,slacks_final,env SLACK_SOURCE=final SLACK_PARASITICS=final \
	  SLACK_REPORT=build/bpc_quad/reports/final_slacks.txt $(OPENROAD_RUN) eco/beam_off/endpoint_slacks.tcl)

beam-off-quad: $(ECO_QUAD)/synth.v $(ECO_QUAD)/final.gds $(ECO_QUAD)/views/check.rpt

# bpc_top
# The top's layout stays 1.1's. Its GDS takes the patched partition's, and
# its views and timing the patched partition's views.
ECO_TOP_FILES := synth.v final.odb final.def final.v final_pg.v final.pins final.spef \
  $(foreach corner,$(SPEF_CORNERS),final.$(corner).spef)
$(addprefix $(ECO_TOP)/,$(ECO_TOP_FILES)): build/bpc_top/final.odb $(ECO_ROOT)/.done
	mkdir -p $(ECO_TOP)
	ln -sfn $(CURDIR)/build/bpc_top/$(notdir $@) $@

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(ECO_QUAD)/final.gds $(ECO_QUAD)/views/bpc_quad.lef $(call content,scripts/stream_gds.py)
	$(KLAYOUT_PYTHON) scripts/stream_gds.py $(ECO_TOP)/final.def $@ --top bpc_top \
	  $(foreach lef,$(TECH_LEF) build/lib/sg13g2_bpc_stdcell.lef $(ECO_QUAD)/views/bpc_quad.lef,--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS) $(ECO_QUAD)/final.gds,--gds $(gds))

ECO_TOP_VIEWS := $(ECO_TOP)/views/bpc_top.lef $(foreach corner,$(QUAD_VIEW_CORNERS),$(ECO_TOP)/views/bpc_top_$(corner).lib)

$(ECO_TOP)/views/bpc_top.lef: $(ECO_TOP)/final.odb $(call content,flow/lib/abstract.tcl) $(TOP_SETUP)
	$(call eco_stage,bpc_top,view_lef,$(call ECO_VIEW_ENV,lef,bpc_top) $(OPENROAD_RUN) flow/lib/abstract.tcl)

$(ECO_TOP)/views/bpc_top_%.lib: $(ECO_TOP)/final.odb $(ECO_TOP)/final.spef $(call content,flow/lib/abstract.tcl) \
    $(TOP_SETUP) $(ECO_QUAD)/views/check.rpt
	$(call eco_stage,bpc_top,view_$*,$(call ECO_VIEW_ENV,$*,bpc_top) $(OPENROAD_RUN) flow/lib/abstract.tcl)

$(ECO_TOP)/views/check.rpt: $(ECO_TOP_VIEWS)
	$(call eco_stage,bpc_top,view_check,$(call ECO_VIEW_ENV,check,bpc_top) $(OPENROAD_RUN) flow/lib/abstract.tcl)

beam-off-top: $(addprefix $(ECO_TOP)/,$(ECO_TOP_FILES)) $(ECO_TOP)/final.gds
beam-off-views: $(ECO_QUAD)/views/check.rpt $(ECO_TOP)/views/check.rpt

# hand-off of the ECO'd levels
# The same files as 1.1's hand-off, from the patched copy, in a folder of
# their own. The top's GDS holds the new partition, and its Liberty views
# were written on the new partition's views.
ECO_HANDOFF_DIR := $(HANDOFF_DIR)/beam_off

# One level's files: $(1) level.
define eco_handoff_files
	rm -rf $(ECO_HANDOFF_DIR)/$(1) && mkdir -p $(ECO_HANDOFF_DIR)/$(1)
	cp $(ECO_ROOT)/build/$(1)/final.gds $(ECO_HANDOFF_DIR)/$(1)/$(1).gds
	cp $(ECO_ROOT)/build/$(1)/views/$(1).lef \
	  $(foreach corner,$(QUAD_VIEW_CORNERS),$(ECO_ROOT)/build/$(1)/views/$(1)_$(corner).lib) $(ECO_HANDOFF_DIR)/$(1)/
	cp $(ECO_ROOT)/build/$(1)/final.v $(ECO_HANDOFF_DIR)/$(1)/$(1).v
	cp $(ECO_ROOT)/build/$(1)/final_pg.v $(ECO_HANDOFF_DIR)/$(1)/$(1)_pg.v
	$(foreach corner,$(SPEF_CORNERS),cp $(ECO_ROOT)/build/$(1)/final.$(corner).spef $(ECO_HANDOFF_DIR)/$(1)/$(1).$(corner).spef;) \
	  cp $(ECO_ROOT)/build/$(1)/final.spef $(ECO_HANDOFF_DIR)/$(1)/$(1).typ_1p20V_25C.spef
	cp $(ECO_ROOT)/constraints/$(1).func.sdc $(ECO_ROOT)/constraints/$(1).shift.sdc $(ECO_HANDOFF_DIR)/$(1)/
	cp $(ECO_ROOT)/build/$(1)/final.pins $(ECO_HANDOFF_DIR)/$(1)/$(1).pins
endef

# The 125 MHz grade's SDC: $(1) level, $(2) mode, $(3) the period's variable.
define eco_grade_sdc
sed -e 's/^set $(3) 8.51$$/set $(3) 8.0/' \
	  -e '1s/^# \(.*\)$$/# \1, 125 MHz grade (core period 8.0 ns), written by make handoff/' \
	  $(ECO_ROOT)/constraints/$(1).$(2).sdc > $(ECO_HANDOFF_DIR)/$(1)/$(1).$(2)_125.sdc
	grep -q '^set $(3) 8.0$$' $(ECO_HANDOFF_DIR)/$(1)/$(1).$(2)_125.sdc
endef

# One level's checks and manifest: $(1) level, $(2) netlists of the
# partition that the census links, $(3) more options of the views check.
define eco_handoff_checks
$(PYTHON) scripts/check_views.py --top $(1) --pins $(ECO_HANDOFF_DIR)/$(1)/$(1).pins \
  --lef $(ECO_HANDOFF_DIR)/$(1)/$(1).lef --netlist $(ECO_HANDOFF_DIR)/$(1)/$(1).v \
  --power-netlist $(ECO_HANDOFF_DIR)/$(1)/$(1)_pg.v \
  $(foreach corner,$(QUAD_VIEW_CORNERS),--liberty $(ECO_HANDOFF_DIR)/$(1)/$(1)_$(corner).lib) $(3) \
  -o $(ECO_HANDOFF_DIR)/$(1)/$(1).views.rpt || status=1; \
$(KLAYOUT_PYTHON) scripts/census.py -o $(ECO_HANDOFF_DIR)/$(1)/$(1).census.rpt --top $(1) \
  --gds $(ECO_HANDOFF_DIR)/$(1)/$(1).gds --gds-top $(1) $(ECO_HANDOFF_DIR)/$(1)/$(1).v $(2) || status=1; \
$(KLAYOUT_PYTHON) scripts/census.py -o $(ECO_HANDOFF_DIR)/$(1)/$(1)_pg.census.rpt --top $(1) \
  $(ECO_HANDOFF_DIR)/$(1)/$(1)_pg.v $(patsubst %.v,%_pg.v,$(2)) || status=1; \
$(PYTHON) scripts/handoff_manifest.py $(ECO_HANDOFF_DIR)/$(1) --level $(1) || status=1;
endef

.PHONY: handoff-beam-off
handoff: handoff-beam-off
handoff-beam-off: $(ECO_QUAD)/final.gds $(addprefix $(ECO_QUAD)/,$(ECO_QUAD_FINAL_FILES)) $(ECO_QUAD)/views/check.rpt \
    $(ECO_TOP)/final.gds $(addprefix $(ECO_TOP)/,$(ECO_TOP_FILES)) $(ECO_TOP)/views/check.rpt flow/bpc_top/pin_order.cfg
	$(call eco_handoff_files,bpc_quad)
	$(call eco_grade_sdc,bpc_quad,func,core_period)
	$(call eco_handoff_files,bpc_top)
	$(call eco_grade_sdc,bpc_top,func,core_period)
	$(call eco_grade_sdc,bpc_top,shift,crossing_bound)
	cp flow/bpc_top/pin_order.cfg $(ECO_HANDOFF_DIR)/bpc_top/bpc_top.pin_order.cfg
	status=0; \
	  $(call eco_handoff_checks,bpc_quad,,) \
	  $(call eco_handoff_checks,bpc_top,$(ECO_HANDOFF_DIR)/bpc_quad/bpc_quad.v,--pin-order $(ECO_HANDOFF_DIR)/bpc_top/bpc_top.pin_order.cfg) \
	  exit $$status
