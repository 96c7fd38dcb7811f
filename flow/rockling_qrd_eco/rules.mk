ROCKLING_QRD_ECO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROCKLING_QRD_ECO_RTL ?= $(ROCKLING_QRD_ROOT)/build/eco/rtl
ROCKLING_QRD_ECO_RESULTS = $(ROCKLING_QRD_WORK)/results/asap7/rockling_qrd/eco
ROCKLING_QRD_ECO_LOGS = $(ROCKLING_QRD_WORK)/logs/asap7/rockling_qrd/eco
ROCKLING_QRD_ECO_CORES ?= 8

# The top's own file list, read from its configuration, with the patched copies in place of the
# sources. A file that the patch adds comes last.
ROCKLING_QRD_ECO_BASE_FILES := $(shell grep -o '[a-z_0-9]*\.sv' $(ROCKLING_QRD_ROOT)/flow/rockling_qrd/config.mk)
ROCKLING_QRD_ECO_NEW_FILES = $(filter-out $(notdir $(wildcard $(ROCKLING_QRD_ROOT)/rtl/*.sv)), \
  $(notdir $(wildcard $(ROCKLING_QRD_ECO_RTL)/*.sv)))
ROCKLING_QRD_ECO_FILES = $(addprefix $(ROCKLING_QRD_ECO_RTL)/,$(ROCKLING_QRD_ECO_BASE_FILES) $(ROCKLING_QRD_ECO_NEW_FILES))

ROCKLING_QRD_ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROCKLING_QRD_ROOT)/flow/rockling_qrd/config.mk \
	WORK_HOME=$(ROCKLING_QRD_WORK) FLOW_VARIANT=eco NUM_CORES=$(ROCKLING_QRD_ECO_CORES) \
	TILE_VIEWS=$(ROCKLING_QRD_TILE_VIEWS) \
	DONT_USE_CELLS="$(ROCKLING_QRD_DONT_USE)" \
	VERILOG_FILES="$(ROCKLING_QRD_ECO_FILES)"

.PHONY: rockling_qrd_eco-synth rockling_qrd_eco-patch rockling_qrd_eco-route rockling_qrd_eco-detail-route \
	rockling_qrd_eco-final

# The top's configuration includes floorplan.mk.
rockling_qrd_eco-synth: $(ROCKLING_QRD_WORK)/floorplan.mk
	test -f $(ROCKLING_QRD_ECO_RTL)/rockling_qrd.sv
	$(ROCKLING_QRD_ECO_ORFS) synth

# FUNCTIONAL PATCH
# The patch list is written first, and the routed base is changed from that list alone. Cones
# kept by value are proved with Yosys (5_0_eco_patch_proof). 1_2_yosys_named.v is the ECO's
# netlist with merged registers under the base's names, which sign-off compares with.
rockling_qrd_eco-patch:
	mkdir -p $(ROCKLING_QRD_ECO_RESULTS) $(ROCKLING_QRD_ECO_LOGS)
	cp $(ROCKLING_QRD_RESULTS)/6_final.sdc $(ROCKLING_QRD_ECO_RESULTS)/5_0_eco_patch.sdc
	openroad -exit -no_splash -python $(ROCKLING_QRD_ECO_DIR)/eco_patch.py \
	  --base-netlist $(ROCKLING_QRD_RESULTS)/1_2_yosys.v \
	  --eco-netlist $(ROCKLING_QRD_ECO_RESULTS)/1_2_yosys.v \
	  --odb $(ROCKLING_QRD_RESULTS)/6_final.odb \
	  --patch $(ROCKLING_QRD_ECO_RESULTS)/5_0_eco_patch.json \
	  --applied $(ROCKLING_QRD_ECO_RESULTS)/5_0_eco_applied.json \
	  --out $(ROCKLING_QRD_ECO_RESULTS)/5_0_eco_patch.odb \
	  --named-netlist $(ROCKLING_QRD_ECO_RESULTS)/1_2_yosys_named.v \
	  > $(ROCKLING_QRD_ECO_LOGS)/5_0_eco_patch.log 2>&1 || { tail -20 $(ROCKLING_QRD_ECO_LOGS)/5_0_eco_patch.log; exit 1; }
	grep "^ECO-PATCH" $(ROCKLING_QRD_ECO_LOGS)/5_0_eco_patch.log

# PLACEMENT AND ROUTING OF THE NEW CELLS
# eco_route.tcl places and repairs the new cells and routes the changed nets globally, to
# 5_1_grt.odb. The detailed route with the flow's arguments and the flow's own fill-cell and fill
# steps follow, so they run with the base's settings. The run target pipes its log, so a log line
# or a newer database is required instead of its exit status.
# The router's first pass visits the whole die. With glibc's allocator it held 14.2 GB at 10% of
# the pass and 19.9 GB at 20% (trial), and with jemalloc's, which hands freed pages back, it
# peaked at 16.9 GB over the pass (norm-floor run).
ROCKLING_QRD_ECO_MALLOC ?= $(wildcard /usr/lib/x86_64-linux-gnu/libjemalloc.so.2)

# The detailed route runs in two rounds (eco_detail_route.tcl). The held round holds every net
# that keeps its wires, and the open round, with only the tree's root nets held, mends what the
# held round's checks left out. A held round that stops on a pin without an access point
# (DRT-1231), or either round that ends with markers naming kept nets, makes those nets lose
# their wires (eco_access.tcl), and both rounds run again from the global route, four attempts
# in all. What the last open round leaves is written, and sign-off's routing check judges it.
ROCKLING_QRD_ECO_DR_END_ITER ?= 20
ROCKLING_QRD_ECO_DR = $(if $(ROCKLING_QRD_ECO_MALLOC),LD_PRELOAD=$(ROCKLING_QRD_ECO_MALLOC)) \
  $(ROCKLING_QRD_ECO_ORFS) run RUN_SCRIPT=$(ROCKLING_QRD_ECO_DIR)/eco_detail_route.tcl \
  ROCKLING_QRD_ECO_DR_END_ITER=$(ROCKLING_QRD_ECO_DR_END_ITER)
define rockling_qrd_eco_detail_route
	for attempt in 1 2 3 4; do \
	  rm -f $(ROCKLING_QRD_ECO_RESULTS)/5_1_eco_again.txt; \
	  $(ROCKLING_QRD_ECO_DR) ROCKLING_QRD_ECO_DR_ROUND=held RUN_LOG_NAME_STEM=5_2_route_held; \
	  if test -s $(ROCKLING_QRD_ECO_RESULTS)/5_2_route_held.odb -a $(ROCKLING_QRD_ECO_RESULTS)/5_2_route_held.odb -nt $(ROCKLING_QRD_ECO_RESULTS)/5_1_grt.odb; then \
	    $(ROCKLING_QRD_ECO_DR) ROCKLING_QRD_ECO_DR_ROUND=open RUN_LOG_NAME_STEM=5_2_route; \
	    test -s $(ROCKLING_QRD_ECO_RESULTS)/5_2_route.odb -a $(ROCKLING_QRD_ECO_RESULTS)/5_2_route.odb -nt $(ROCKLING_QRD_ECO_RESULTS)/5_2_route_held.odb || exit 1; \
	    test -s $(ROCKLING_QRD_ECO_RESULTS)/5_1_eco_again.txt -a $$attempt -lt 4 || exit 0; \
	    cp $(ROCKLING_QRD_ECO_LOGS)/5_2_route.log $(ROCKLING_QRD_ECO_LOGS)/5_2_route_again_$$attempt.log; \
	  else \
	    cp $(ROCKLING_QRD_ECO_LOGS)/5_2_route_held.log $(ROCKLING_QRD_ECO_LOGS)/5_2_route_held_again_$$attempt.log; \
	    if ! test -s $(ROCKLING_QRD_ECO_RESULTS)/5_1_eco_again.txt; then \
	      sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/pin:\1/p' $(ROCKLING_QRD_ECO_LOGS)/5_2_route_held.log \
	        > $(ROCKLING_QRD_ECO_RESULTS)/5_1_eco_again.txt; \
	    fi; \
	    test -s $(ROCKLING_QRD_ECO_RESULTS)/5_1_eco_again.txt -a $$attempt -lt 4 || exit 1; \
	  fi; \
	  $(ROCKLING_QRD_ECO_ORFS) run RUN_SCRIPT=$(ROCKLING_QRD_ECO_DIR)/eco_access.tcl RUN_LOG_NAME_STEM=5_1_eco_access_$$attempt; \
	  grep -q "FLW-0985" $(ROCKLING_QRD_ECO_LOGS)/5_1_eco_access_$$attempt.log || exit 1; \
	done; exit 1
endef

rockling_qrd_eco-route:
	$(ROCKLING_QRD_ECO_ORFS) run RUN_SCRIPT=$(ROCKLING_QRD_ECO_DIR)/eco_route.tcl RUN_LOG_NAME_STEM=5_0_eco_route
	grep -q "FLW-0995" $(ROCKLING_QRD_ECO_LOGS)/5_0_eco_route.log
	$(rockling_qrd_eco_detail_route)
	$(ROCKLING_QRD_ECO_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc

rockling_qrd_eco-detail-route:
	$(rockling_qrd_eco_detail_route)

# FINAL STEPS
# The capturing registers of the last setup misses to a faster Vt (eco_setup.tcl; its analysis on
# one thread, as the routed ECO's own, since on four threads it stopped with signal 11 after the
# extraction in run eco-12), then the
# flow's own end for the variant: the routed ECO of eco_hold.tcl (trunk balance, hold, setup and
# port registers), the final report and the GDS, from 6_1_fill.odb.
ROCKLING_QRD_ECO_FINAL_FILES := 6_final.odb 6_final.gds 6_final.v 6_final.spef 6_final.sdc

rockling_qrd_eco-final:
	$(ROCKLING_QRD_ECO_ORFS) run RUN_SCRIPT=$(ROCKLING_QRD_ECO_DIR)/eco_setup.tcl RUN_LOG_NAME_STEM=6_0_eco_setup_analysis \
	  ROCKLING_QRD_ECO_SETUP=analysis NUM_CORES=1
	grep -q "FLW-0803" $(ROCKLING_QRD_ECO_LOGS)/6_0_eco_setup_analysis.log
	$(ROCKLING_QRD_ECO_ORFS) run RUN_SCRIPT=$(ROCKLING_QRD_ECO_DIR)/eco_setup.tcl RUN_LOG_NAME_STEM=6_0_eco_setup_apply \
	  ROCKLING_QRD_ECO_SETUP=apply
	grep -q "FLW-0805" $(ROCKLING_QRD_ECO_LOGS)/6_0_eco_setup_apply.log
	$(ROCKLING_QRD_ECO_ORFS) do-6_final.sdc do-6_report do-gds
	for file in $(ROCKLING_QRD_ECO_FINAL_FILES); do \
	  test -s $(ROCKLING_QRD_ECO_RESULTS)/$$file || { echo "FAIL rockling_qrd_eco-final: no $$file"; exit 1; }; \
	done
	grep -q "FLW-0979" $(ROCKLING_QRD_ECO_LOGS)/6_report.log
	$(ROCKLING_QRD_PYTHON) $(ROCKLING_QRD_ECO_DIR)/eco_compare.py --base $(ROCKLING_QRD_RESULTS)/6_final.def \
	  --eco $(ROCKLING_QRD_ECO_RESULTS)/6_final.def --rerouted $(ROCKLING_QRD_ECO_RESULTS)/5_1_eco_rerouted_nets.txt \
	  --out $(ROCKLING_QRD_ECO_RESULTS)/6_eco_compare.json

# FROZEN TABLE
# The committed table must be the one that this run's patch lists give, or the
# frozen check would judge against another base's names.
ROCKLING_QRD_ECO_FROZEN := $(ROCKLING_QRD_ROOT)/signoff/rockling_qrd_eco.frozen.toml
.PHONY: check-eco-frozen-table check-eco-frozen-table-negative

check-eco-frozen-table:
	$(ROCKLING_QRD_PYTHON) $(ROCKLING_QRD_ECO_DIR)/frozen_table.py --applied $(ROCKLING_QRD_ECO_RESULTS)/5_0_eco_applied.json \
	  --patch $(ROCKLING_QRD_ECO_RESULTS)/5_0_eco_patch.json --out $(ROCKLING_QRD_ECO_RESULTS)/frozen.toml
	diff $(ROCKLING_QRD_ECO_FROZEN) $(ROCKLING_QRD_ECO_RESULTS)/frozen.toml \
	  || { echo "FAIL frozen_table: $(ROCKLING_QRD_ECO_FROZEN) differs from this run's patch lists"; exit 1; }
	@echo "PASS frozen_table: the committed table is this run's"

# A table with one removed cell left out must fail the comparison.
check-eco-frozen-table-negative:
	mkdir -p $(ROCKLING_QRD_ECO_RESULTS)/frozen_negative
	awk '/^  "_[0-9]+_",$$/ && !done { done = 1; next } { print }' $(ROCKLING_QRD_ECO_FROZEN) \
	  > $(ROCKLING_QRD_ECO_RESULTS)/frozen_negative/frozen.toml
	! cmp -s $(ROCKLING_QRD_ECO_FROZEN) $(ROCKLING_QRD_ECO_RESULTS)/frozen_negative/frozen.toml
	$(MAKE) --no-print-directory check-eco-frozen-table \
	  ROCKLING_QRD_ECO_FROZEN=$(ROCKLING_QRD_ECO_RESULTS)/frozen_negative/frozen.toml \
	  > $(ROCKLING_QRD_ECO_RESULTS)/frozen_negative/check.log 2>&1; \
	status=$$?; tail -2 $(ROCKLING_QRD_ECO_RESULTS)/frozen_negative/check.log; \
	test $$status -ne 0 && grep -q "^FAIL frozen_table: " $(ROCKLING_QRD_ECO_RESULTS)/frozen_negative/check.log
