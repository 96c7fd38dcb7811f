ROCKLING_QRD_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROCKLING_QRD_ROOT := $(abspath $(ROCKLING_QRD_DIR)/../..)
ROCKLING_QRD_WORK := $(ROCKLING_QRD_ROOT)/build/rockling_qrd
ROCKLING_QRD_RESULTS := $(ROCKLING_QRD_WORK)/results/asap7/rockling_qrd/base
ROCKLING_QRD_TILE_VIEWS ?= $(ROCKLING_QRD_ROOT)/build/qrd_tile/views
ROCKLING_QRD_PYTHON ?= $(or $(PYTHON_EXE),python3)
ROCKLING_QRD_PLATFORM := $(FLOW_HOME)/platforms/asap7

# The platform sets DONT_USE_CELLS itself, so the list is given on the command line. DFFHQx4 has
# no scan twin. Scan flops stay free so that the resizer can size them.
ROCKLING_QRD_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

ROCKLING_QRD_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROCKLING_QRD_ROOT)/flow/rockling_qrd/config.mk \
	WORK_HOME=$(ROCKLING_QRD_WORK) FLOW_VARIANT=base NUM_CORES=8 \
	TILE_VIEWS=$(ROCKLING_QRD_TILE_VIEWS) \
	DONT_USE_CELLS="$(ROCKLING_QRD_DONT_USE)"

# A new die or tile row makes every database from the floorplan on stale.
$(ROCKLING_QRD_WORK)/floorplan.mk: $(ROCKLING_QRD_DIR)/floorplan.py $(ROCKLING_QRD_TILE_VIEWS)/qrd_tile.lef
	mkdir -p $(@D)
	$(ROCKLING_QRD_PYTHON) $(ROCKLING_QRD_DIR)/floorplan.py \
	  --tile-lef $(ROCKLING_QRD_TILE_VIEWS)/qrd_tile.lef \
	  --bank-lef $(ROCKLING_QRD_PLATFORM)/lef/fakeregfile_128x64.lef \
	  --tech-lef $(ROCKLING_QRD_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  --cell-lef $(ROCKLING_QRD_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  --out $@.new
	if cmp -s $@.new $@; then rm $@.new; touch $@; else \
	  rm -f $(ROCKLING_QRD_RESULTS)/[2-6]_*; mv $@.new $@; fi

.PHONY: rockling_qrd-synth rockling_qrd-floorplan rockling_qrd-place rockling_qrd-place-check-negative \
	rockling_qrd-cts rockling_qrd-route rockling_qrd-final rockling_qrd-clean
rockling_qrd-synth: $(ROCKLING_QRD_WORK)/floorplan.mk
	$(ROCKLING_QRD_ORFS) synth

rockling_qrd-floorplan: $(ROCKLING_QRD_WORK)/floorplan.mk
	$(ROCKLING_QRD_ORFS) floorplan

# The report runs through a pipe that hides its exit status, so its last line is required instead.
rockling_qrd-place: $(ROCKLING_QRD_WORK)/floorplan.mk
	$(ROCKLING_QRD_ORFS) place
	$(ROCKLING_QRD_ORFS) run RUN_SCRIPT=$(ROCKLING_QRD_DIR)/place_report.tcl RUN_LOG_NAME_STEM=3_6_place_report
	grep -q "^place report complete" $(ROCKLING_QRD_WORK)/logs/asap7/rockling_qrd/base/3_6_place_report.log
	openroad -exit -no_splash -python $(ROCKLING_QRD_ROOT)/flow/common/utilization.py $(ROCKLING_QRD_RESULTS)/3_place.odb
	openroad -exit -no_splash -python $(ROCKLING_QRD_ROOT)/flow/common/slvt_share.py $(ROCKLING_QRD_RESULTS)/3_place.odb

# The floorplan database has no placed cells, so the report must fail on it by its own verdict.
rockling_qrd-place-check-negative: $(ROCKLING_QRD_WORK)/floorplan.mk
	! $(ROCKLING_QRD_ORFS) run RUN_SCRIPT=$(ROCKLING_QRD_DIR)/place_report.tcl \
	  RUN_LOG_NAME_STEM=2_5_place_report_negative REPORT_STAGE=2_floorplan
	grep -q "FLW-0951" $(ROCKLING_QRD_WORK)/logs/asap7/rockling_qrd/base/2_5_place_report_negative.log

rockling_qrd-cts: $(ROCKLING_QRD_WORK)/floorplan.mk
	$(ROCKLING_QRD_ORFS) cts

rockling_qrd-route: $(ROCKLING_QRD_WORK)/floorplan.mk
	$(ROCKLING_QRD_ORFS) route

rockling_qrd-final: $(ROCKLING_QRD_WORK)/floorplan.mk
	$(ROCKLING_QRD_ORFS) finish

rockling_qrd-clean:
	rm -rf $(ROCKLING_QRD_WORK)/results $(ROCKLING_QRD_WORK)/logs $(ROCKLING_QRD_WORK)/objects \
	  $(ROCKLING_QRD_WORK)/reports $(ROCKLING_QRD_WORK)/floorplan.mk
