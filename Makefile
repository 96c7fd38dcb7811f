NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad

BUILD := $(CURDIR)/build

# QRD_TILE
TILE_WORK := $(BUILD)/qrd_tile
TILE_RESULTS := $(TILE_WORK)/results/asap7/qrd_tile/base
TILE_VIEWS := $(TILE_WORK)/views
TILE_VIEW_SOURCE ?= 6_final
TILE_SDC ?= $(CURDIR)/flow/qrd_tile/constraints.sdc

# The platform bars slow and scan cells with '=', which only the command line
# overrides. DFFHQx4 is barred too because it has no scan twin, and scan
# flops stay free so that the resizer can size them.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# The tile's results repeat exactly only at one thread count.
TILE_NUM_CORES := 6

TILE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/qrd_tile/config.mk \
  WORK_HOME=$(TILE_WORK) FLOW_VARIANT=base NUM_CORES=$(TILE_NUM_CORES) \
  SDC_FILE=$(TILE_SDC) DONT_USE_CELLS='$(TILE_DONT_USE)'

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-views tile-check check-floorplan-negative

tile-synth:
	$(TILE_ORFS) synth

tile-floorplan: tile-synth
	mkdir -p $(TILE_WORK)/floorplan
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/qrd_tile/pins.py RUN_LOG_NAME_STEM=2_0_pins
	$(TILE_ORFS) floorplan

tile-place: tile-floorplan
	$(TILE_ORFS) place
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/qrd_tile/place_report.tcl RUN_LOG_NAME_STEM=3_6_place_report
	$(OPENROAD) -exit -no_splash -python flow/common/utilization.py $(TILE_RESULTS)/3_place.odb
	$(OPENROAD) -exit -no_splash -python flow/common/slvt_share.py $(TILE_RESULTS)/3_place.odb

# Slack at both corners, clock arrival by branch, area and SLVT share of a
# stage's database. The report fails when the insertion delay at SS passes
# INSERTION_LIMIT_PS.
INSERTION_LIMIT_PS ?= 350
define tile_report
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/qrd_tile/stage_report.tcl RUN_LOG_NAME_STEM=$(1)_report \
	  REPORT_STAGE=$(1) INSERTION_LIMIT_PS=$(INSERTION_LIMIT_PS)
	$(OPENROAD) -exit -no_splash -python flow/common/utilization.py $(TILE_RESULTS)/$(1).odb
	$(OPENROAD) -exit -no_splash -python flow/common/slvt_share.py $(TILE_RESULTS)/$(1).odb
endef

tile-cts: tile-place
	$(TILE_ORFS) cts
	$(call tile_report,4_cts)

tile-route: tile-cts
	$(TILE_ORFS) route

tile-final: tile-route
	$(TILE_ORFS) finish
	$(call tile_report,6_final)

# Each view is written in a session of its own, with one corner loaded.
# TILE_VIEW_SOURCE=3_place gives early views from the placed tile, without
# a clock tree or a GDS, so that the top can be synthesized and placed.
tile-views: $(if $(filter 3_place,$(TILE_VIEW_SOURCE)),tile-place,tile-final)
	rm -rf $(TILE_VIEWS).new
	mkdir -p $(TILE_VIEWS) $(TILE_VIEWS).new
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/qrd_tile/write_views.tcl RUN_LOG_NAME_STEM=views_slow \
	  VIEW_CORNER=slow VIEW_SOURCE=$(TILE_VIEW_SOURCE) VIEWS_DIR=$(TILE_VIEWS).new
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/qrd_tile/write_views.tcl RUN_LOG_NAME_STEM=views_fast \
	  VIEW_CORNER=fast VIEW_SOURCE=$(TILE_VIEW_SOURCE) VIEWS_DIR=$(TILE_VIEWS).new
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/qrd_tile/write_views.tcl RUN_LOG_NAME_STEM=views_typical \
	  VIEW_CORNER=typical VIEW_SOURCE=$(TILE_VIEW_SOURCE) VIEWS_DIR=$(TILE_VIEWS).new
	$(if $(filter 3_place,$(TILE_VIEW_SOURCE)),,cp $(TILE_RESULTS)/6_final.gds $(TILE_VIEWS).new/qrd_tile.gds)
	$(if $(filter 3_place,$(TILE_VIEW_SOURCE)),,cp $(TILE_RESULTS)/6_final.v $(TILE_VIEWS).new/qrd_tile.v)
	$(if $(filter 3_place,$(TILE_VIEW_SOURCE)),,cp $(TILE_RESULTS)/6_final.spef $(TILE_VIEWS).new/qrd_tile.spef)
	$(if $(filter 3_place,$(TILE_VIEW_SOURCE)),,cp $(TILE_RESULTS)/6_final.sdc $(TILE_VIEWS).new/qrd_tile.sdc)
	# A view replaces the last one only if its content differs, so that the
	# top is rebuilt only when the tile's views change.
	for view in $(TILE_VIEWS).new/*; do \
	  cmp -s $$view $(TILE_VIEWS)/$$(basename $$view) || cp $$view $(TILE_VIEWS)/; \
	done
	rm -rf $(TILE_VIEWS).new

tile-check:
	$(OPENROAD) -exit -no_splash -python scripts/check_floorplan.py \
	  --config flow/qrd_tile/config.mk $(TILE_RESULTS)/3_place.odb

# The floorplan database has no placed cells and no chains, so the check must
# fail on it, and fail by its own verdict rather than by a crash.
check-floorplan-negative:
	$(OPENROAD) -exit -no_splash -python scripts/check_floorplan.py \
	  --config flow/qrd_tile/config.mk $(TILE_RESULTS)/2_floorplan.odb \
	  > $(TILE_WORK)/check_negative.log 2>&1; \
	status=$$?; cat $(TILE_WORK)/check_negative.log; \
	test $$status -eq 1 && grep -q "^FAIL chains" $(TILE_WORK)/check_negative.log \
	  && grep -q "^FAIL placement" $(TILE_WORK)/check_negative.log

include flow/rockling_qrd/rules.mk
include flow/rockling_qrd_eco/rules.mk
include tests/tests.mk
include scripts/pictures.mk
include scripts/checks.mk
include scripts/signoff.mk
include scripts/power_positions.mk
include scripts/handoff.mk
include eco/eco.mk
