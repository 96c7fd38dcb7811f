HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_DIR ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_WORK ?= $(HANDOFF_ROOT)/build/h_handoff
HANDOFF_NEW := $(HANDOFF_WORK)/views
HANDOFF_TILE := $(HANDOFF_ROOT)/build/qrd_tile
HANDOFF_TILE_RESULTS := $(HANDOFF_TILE)/results/asap7/qrd_tile/base
HANDOFF_TILE_VIEWS := $(HANDOFF_TILE)/views
HANDOFF_TOP_RESULTS := $(HANDOFF_ROOT)/build/rockling_qrd/results/asap7/rockling_qrd/base
HANDOFF_PYTHON ?= python3
OPENROAD ?= openroad
STA ?= sta

# LEF, both Liberty views, the netlist and the routed database of one level.
define handoff_check_views
	cd $(HANDOFF_ROOT) && $(OPENROAD) -exit -no_splash -python scripts/check_views.py --level $(1) \
	  --lef $(2)/$(1).lef --liberty $(2)/$(1)_slow.lib --liberty $(2)/$(1)_fast.lib \
	  --netlist $(2)/$(1).v --database $(3)
endef

.PHONY: handoff check-views check-views-negative

# HAND-OFF VIEWS
# Everything is built in the work folder and replaces the hand-off folder
# only once the views, their checks and the manifest have passed.
handoff:
	rm -rf $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_NEW)

	# Tile, as its flow wrote it. The copies in its views folder must still be those of its final database.
	for view in lef gds v spef sdc; do cp $(HANDOFF_TILE_VIEWS)/qrd_tile.$$view $(HANDOFF_NEW)/ || exit 1; done
	for corner in slow fast; do cp $(HANDOFF_TILE_VIEWS)/qrd_tile_$$corner.lib $(HANDOFF_NEW)/ || exit 1; done
	for view in gds v spef sdc; do \
	  cmp $(HANDOFF_TILE_RESULTS)/6_final.$$view $(HANDOFF_NEW)/qrd_tile.$$view || exit 1; \
	done

	# Top, from its final database
	for view in gds v spef sdc; do \
	  cp $(HANDOFF_TOP_RESULTS)/6_final.$$view $(HANDOFF_NEW)/rockling_qrd.$$view || exit 1; \
	done
	cd $(HANDOFF_ROOT) && VIEW=abstract VIEWS_DIR=$(HANDOFF_NEW) VIEW_DATABASE=$(HANDOFF_TOP_RESULTS)/6_final.odb \
	  $(OPENROAD) -exit -no_splash -threads 1 flow/rockling_qrd/write_views.tcl > $(HANDOFF_WORK)/abstract.log 2>&1
	grep -q "^DONE write_views abstract" $(HANDOFF_WORK)/abstract.log

	# Two sessions, one a corner, side by side. Each writes its model and measurements to the work folder.
	cd $(HANDOFF_ROOT) && status=0; pids=""; for corner in slow fast; do \
	  VIEW=$$corner VIEWS_DIR=$(HANDOFF_WORK) VIEW_DATABASE=$(HANDOFF_TOP_RESULTS)/6_final.odb \
	  VIEW_SPEF=$(HANDOFF_TOP_RESULTS)/6_final.spef VIEW_TILE_LIB=$(HANDOFF_NEW)/qrd_tile_$$corner.lib \
	  $(OPENROAD) -exit -no_splash -threads 1 flow/rockling_qrd/write_views.tcl > $(HANDOFF_WORK)/$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in slow fast; do \
	  grep "^DONE\|^FAIL\|^Error\|^\[ERROR" $(HANDOFF_WORK)/$$corner.log; \
	  grep -q "^DONE write_views $$corner" $(HANDOFF_WORK)/$$corner.log || status=1; \
	done; exit $$status

	for corner in slow fast; do \
	  $(HANDOFF_PYTHON) $(HANDOFF_ROOT)/flow/rockling_qrd/liberty_view.py --corner $$corner \
	    --model $(HANDOFF_WORK)/rockling_qrd_$${corner}_model.lib --check-growth $(HANDOFF_WORK)/rockling_qrd_$${corner}_check_growth.tsv \
	    --outputs $(HANDOFF_WORK)/rockling_qrd_$${corner}_outputs.tsv \
	    --sinks $(HANDOFF_WORK)/rockling_qrd_$${corner}_sinks.tsv --tile-lib $(HANDOFF_NEW)/qrd_tile_$$corner.lib \
	    --sources "rockling_qrd 6_final.odb and 6_final.spef, qrd_tile_$$corner.lib, func.sdc" \
	    --out $(HANDOFF_NEW)/rockling_qrd_$$corner.lib > $(HANDOFF_WORK)/liberty_$$corner.log || { cat $(HANDOFF_WORK)/liberty_$$corner.log; exit 1; }; \
	  grep "insertion\|tables" $(HANDOFF_WORK)/liberty_$$corner.log; \
	done

	# Every Liberty view must read back into sta without an error.
	for lib in $(HANDOFF_NEW)/*.lib; do \
	  echo "read_liberty $$lib; puts \"READ $$(basename $$lib)\"" | $(STA) -no_splash > $(HANDOFF_WORK)/read_back.log 2>&1; \
	  if grep -q "^Error" $(HANDOFF_WORK)/read_back.log || ! grep -q "^READ $$(basename $$lib)" $(HANDOFF_WORK)/read_back.log; then \
	    cat $(HANDOFF_WORK)/read_back.log; echo "FAIL handoff: $$lib does not read into sta"; exit 1; \
	  fi; \
	done

	$(call handoff_check_views,qrd_tile,$(HANDOFF_NEW),$(HANDOFF_TILE_RESULTS)/6_final.odb)
	$(call handoff_check_views,rockling_qrd,$(HANDOFF_NEW),$(HANDOFF_TOP_RESULTS)/6_final.odb)
	$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/scripts/handoff_manifest.py --dir $(HANDOFF_NEW) \
	  --tile-database $(HANDOFF_TILE_RESULTS)/6_final.odb --top-database $(HANDOFF_TOP_RESULTS)/6_final.odb
	rm -rf $(HANDOFF_DIR)
	mv $(HANDOFF_NEW) $(HANDOFF_DIR)
	$(MAKE) --no-print-directory flat-timing-report HANDOFF_DIR=$(HANDOFF_DIR)
	$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --append flat_timing/report.txt \
	  --level rockling_qrd --generator scripts/flat_report.py --run "flat timing of both levels' 6_final databases"

check-views:
	$(call handoff_check_views,qrd_tile,$(HANDOFF_DIR),$(HANDOFF_TILE_RESULTS)/6_final.odb)
	$(call handoff_check_views,rockling_qrd,$(HANDOFF_DIR),$(HANDOFF_TOP_RESULTS)/6_final.odb)

# A copy of the top's views in which irq is an input in the slow view,
# m_axis_tdata is one bit narrower in the fast view's bus type, and
# s_axis_tvalid sits 0.96 um north in the LEF. The check must name all three.
HANDOFF_NEGATIVE := $(HANDOFF_WORK)/negative
check-views-negative:
	rm -rf $(HANDOFF_NEGATIVE)
	mkdir -p $(HANDOFF_NEGATIVE)
	cp $(HANDOFF_DIR)/rockling_qrd.v $(HANDOFF_NEGATIVE)/
	sed -e '/pin("irq")/,/direction/ s/direction : output;/direction : input;/' \
	  $(HANDOFF_DIR)/rockling_qrd_slow.lib > $(HANDOFF_NEGATIVE)/rockling_qrd_slow.lib
	sed -e '/type ("m_axis_tdata")/,/}/ { s/bit_width : 64;/bit_width : 63;/; s/bit_from : 63;/bit_from : 62;/ }' \
	  $(HANDOFF_DIR)/rockling_qrd_fast.lib > $(HANDOFF_NEGATIVE)/rockling_qrd_fast.lib
	awk '/^  PIN s_axis_tvalid$$/ { inside = 1 } inside && $$1 == "RECT" { $$3 += 0.96; $$5 += 0.96; $$0 = "        " $$0 } \
	  /^  END s_axis_tvalid$$/ { inside = 0 } { print }' $(HANDOFF_DIR)/rockling_qrd.lef > $(HANDOFF_NEGATIVE)/rockling_qrd.lef
	for view in rockling_qrd_slow.lib rockling_qrd_fast.lib rockling_qrd.lef; do \
	  ! cmp -s $(HANDOFF_DIR)/$$view $(HANDOFF_NEGATIVE)/$$view || exit 1; \
	done
	$(call handoff_check_views,rockling_qrd,$(HANDOFF_NEGATIVE),$(HANDOFF_TOP_RESULTS)/6_final.odb) \
	  > $(HANDOFF_NEGATIVE)/check.log 2>&1; \
	status=$$?; cat $(HANDOFF_NEGATIVE)/check.log; \
	test $$status -eq 1 \
	  && grep -q "^FAIL views rockling_qrd: irq is output in the LEF, output in the netlist, output in the routed database, input in rockling_qrd_slow.lib" $(HANDOFF_NEGATIVE)/check.log \
	  && grep -q "^FAIL views rockling_qrd: bus m_axis_tdata is .*\[62:0\] of 63 in the bus type of rockling_qrd_fast.lib" $(HANDOFF_NEGATIVE)/check.log \
	  && grep -q "^FAIL views rockling_qrd: pin s_axis_tvalid sits at M[0-9] .* in the LEF" $(HANDOFF_NEGATIVE)/check.log
