# Scan chains of both levels, stitched by placement after the place stage
.PHONY: quad-scan top-scan quad-scan-sim top-scan-sim

SCAN_SCRIPT := flow/lib/scan.tcl
SCAN_LOGS ?= build/$(1)/logs

# One scan stage, as run_stage with the log folder free: $(1) level, $(2) stage, $(3) command.
define scan_stage
	mkdir -p $(SCAN_LOGS) build/$(1)/reports
	set -o pipefail; LEVEL=$(1) /usr/bin/time -f '$(TIME_FORMAT)' -o $(SCAN_LOGS)/$(2).time \
	  $(3) 2>&1 | tee $(SCAN_LOGS)/$(2).log >/dev/null || { tail -n 20 $(SCAN_LOGS)/$(2).log; exit 1; }
	@echo "$(1) $(2): $$(tail -n 1 $(SCAN_LOGS)/$(2).time)"
endef

quad-scan: build/bpc_quad/scan.odb
top-scan: build/bpc_top/scan.odb

# The stitched design is saved after its functional timing, and shift timing
# is checked in a second session, which deletes the result if it fails.
build/bpc_quad/scan.odb: build/bpc_quad/place.odb $(call content,$(SCAN_SCRIPT)) $(QUAD_SETUP) $(QUAD_SDC)
	$(call scan_stage,bpc_quad,scan,$(OPENROAD_RUN) $(SCAN_SCRIPT))
	$(call scan_stage,bpc_quad,scan_shift,env SCAN_CHECK=shift $(OPENROAD_RUN) $(SCAN_SCRIPT))
	@cat build/bpc_quad/reports/scan_chains.rpt build/bpc_quad/reports/scan_shift_links.rpt

build/bpc_top/scan.odb: build/bpc_top/place.odb $(call content,$(SCAN_SCRIPT)) $(TOP_SETUP) $(TOP_SDC) $(QUAD_VIEW_STAMPS)
	$(call scan_stage,bpc_top,scan,$(OPENROAD_RUN) $(SCAN_SCRIPT))
	$(call scan_stage,bpc_top,scan_shift,env SCAN_CHECK=shift $(OPENROAD_RUN) $(SCAN_SCRIPT))
	@cat build/bpc_top/reports/scan_chains.rpt build/bpc_top/reports/scan_shift_links.rpt

# shift simulation of the stitched chains
quad-scan-sim: build/bpc_quad/scan.odb
	bash scripts/scan_shift_sim.sh bpc_quad

top-scan-sim: build/bpc_top/scan.odb build/bpc_quad/scan.odb
	bash scripts/scan_shift_sim.sh bpc_top

# The same on the final netlists, with the chain lengths of the scan stage,
# which clock trees and ECO rounds keep: they add buffers but never restitch.
.PHONY: final-scan-sim
SCAN_SHIFT_QUAD = bash scripts/scan_shift_sim.sh -o build/signoff/scan_shift -n build/bpc_quad/final.v bpc_quad
SCAN_SHIFT_TOP = bash scripts/scan_shift_sim.sh -o build/signoff/scan_shift -n build/bpc_top/final.v \
  -q build/bpc_quad/final.v bpc_top

final-scan-sim: build/bpc_quad/final.v build/bpc_top/final.v
	$(SCAN_SHIFT_QUAD)
	$(SCAN_SHIFT_TOP)
