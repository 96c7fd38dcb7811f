CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_BUILD := $(CHECKS_ROOT)/build/checks
CHECKS_TILE := $(CHECKS_ROOT)/build/qrd_tile/results/asap7/qrd_tile/base
CHECKS_TOP := $(CHECKS_ROOT)/build/rockling_qrd/results/asap7/rockling_qrd/base
CHECKS_VIEWS := $(CHECKS_ROOT)/build/qrd_tile/views
CHECKS_PYTHON ?= python3
OPENROAD ?= openroad
STA ?= sta

# The chains are stitched at placement. Sign-off runs pass SCAN_STAGE=6_final,
# so that the hold buffers on shift paths are simulated too.
SCAN_STAGE ?= 3_place
CLOCK_STAGE ?= 4_cts
CHANNEL_STAGE ?= 3_place

# Final netlists and parasitics of both levels. The ASAP7 kit has one set of
# extraction rules, so one SPEF a level serves both corners.
FLAT_DIR ?= $(CHECKS_BUILD)/flat_timing
FLAT_TOP_NETLIST ?= $(CHECKS_TOP)/6_final.v
FLAT_TILE_NETLIST ?= $(CHECKS_TILE)/6_final.v
FLAT_TOP_SPEF ?= $(CHECKS_TOP)/6_final.spef
FLAT_TILE_SPEF ?= $(CHECKS_TILE)/6_final.spef
FLAT_STAGE ?= final

.PHONY: check-four-state check-four-state-negative check-scan-tile check-scan-top check-scan-negative \
  check-pin-offsets check-pin-offsets-negative check-clock-tile check-clock-top check-clock-negative \
  check-channels check-channels-negative check-flat-timing check-flat-timing-placed check-flat-timing-negative \
  flat-timing-report flat-timing-report-negative \
  report-hold-buffers report-hold-buffers-negative \
  report-power report-power-negative estimate-power-tile

# FOUR-STATE RESET
check-four-state:
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) scripts/run_four_state.py --out $(CHECKS_BUILD)/four_state

# The result stream's valid flag loses its reset, so m_axis_tvalid stays unknown.
check-four-state-negative:
	mkdir -p $(CHECKS_BUILD)/four_state_negative
	sed -z "s/if (!rst_n) begin\n      out_valid <= 1'b0;/if (1'b0) begin\n      out_valid <= 1'b0;/" \
	  $(CHECKS_ROOT)/rtl/qrd_result.sv > $(CHECKS_BUILD)/four_state_negative/qrd_result.sv
	! cmp -s $(CHECKS_ROOT)/rtl/qrd_result.sv $(CHECKS_BUILD)/four_state_negative/qrd_result.sv
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) scripts/run_four_state.py --out $(CHECKS_BUILD)/four_state_negative \
	  --replace rtl/qrd_result.sv=$(CHECKS_BUILD)/four_state_negative/qrd_result.sv \
	  > $(CHECKS_BUILD)/four_state_negative/check.log 2>&1; \
	status=$$?; tail -5 $(CHECKS_BUILD)/four_state_negative/check.log; \
	test $$status -eq 1 && grep -q "^ERROR four_state: m_axis_tvalid is x" $(CHECKS_BUILD)/four_state_negative/check.log

# SCAN SHIFT
check-scan-tile:
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) scripts/scan_shift.py $(CHECKS_TILE)/$(SCAN_STAGE).odb --out $(CHECKS_BUILD)/scan_tile

check-scan-top:
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) scripts/scan_shift.py $(CHECKS_TOP)/$(SCAN_STAGE).odb --out $(CHECKS_BUILD)/scan_top

# The first SI in the tile's netlist is tied low, which cuts one chain.
check-scan-negative:
	mkdir -p $(CHECKS_BUILD)/scan_negative
	cd $(CHECKS_ROOT) && SCAN_DATABASE=$(CHECKS_TILE)/$(SCAN_STAGE).odb SCAN_NETLIST=$(CHECKS_BUILD)/scan_negative/intact.v \
	  $(OPENROAD) -exit -no_splash scripts/scan_netlist.tcl > $(CHECKS_BUILD)/scan_negative/netlist.log 2>&1
	sed -e "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(CHECKS_BUILD)/scan_negative/intact.v > $(CHECKS_BUILD)/scan_negative/cut.v
	! cmp -s $(CHECKS_BUILD)/scan_negative/intact.v $(CHECKS_BUILD)/scan_negative/cut.v
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) scripts/scan_shift.py $(CHECKS_TILE)/$(SCAN_STAGE).odb \
	  --out $(CHECKS_BUILD)/scan_negative --netlist $(CHECKS_BUILD)/scan_negative/cut.v \
	  > $(CHECKS_BUILD)/scan_negative/check.log 2>&1; \
	status=$$?; cat $(CHECKS_BUILD)/scan_negative/check.log; \
	test $$status -eq 1 && grep -q "^ERROR scan_shift qrd_tile: chain [01]: .* bits wrong" $(CHECKS_BUILD)/scan_negative/check.log

# PIN OFFSETS
check-pin-offsets:
	cd $(CHECKS_ROOT) && $(OPENROAD) -exit -no_splash -python scripts/check_pin_offsets.py \
	  --lef $(CHECKS_VIEWS)/qrd_tile.lef --top $(CHECKS_TOP)/$(CHANNEL_STAGE).odb

# Two east pins trade places, so each sits one pitch off its partner.
check-pin-offsets-negative:
	mkdir -p $(CHECKS_BUILD)/pin_offsets_negative
	sed -e 's/chain_out_r\[0\]/SWAPPED/g; s/chain_out_r\[1\]/chain_out_r[0]/g; s/SWAPPED/chain_out_r[1]/g' \
	  $(CHECKS_VIEWS)/qrd_tile.lef > $(CHECKS_BUILD)/pin_offsets_negative/qrd_tile.lef
	cd $(CHECKS_ROOT) && $(OPENROAD) -exit -no_splash -python scripts/check_pin_offsets.py \
	  --lef $(CHECKS_BUILD)/pin_offsets_negative/qrd_tile.lef > $(CHECKS_BUILD)/pin_offsets_negative/check.log 2>&1; \
	status=$$?; cat $(CHECKS_BUILD)/pin_offsets_negative/check.log; \
	test $$status -eq 1 && grep -q "^FAIL pin_offsets tile: .* largest offset 0\.[0-9]* um at chain_in_r\[[01]\]" \
	  $(CHECKS_BUILD)/pin_offsets_negative/check.log

# CLOCK TREE
# Each corner is timed in its own session. Both run before the verdict.
check-clock-tile:
	mkdir -p $(CHECKS_BUILD)/clock
	cd $(CHECKS_ROOT) && status=0; for corner in slow fast; do \
	  CLOCK_CORNER=$$corner CLOCK_DATABASE=$(CHECKS_TILE)/$(CLOCK_STAGE).odb \
	  CLOCK_REPORT=$(CHECKS_BUILD)/clock/qrd_tile_$$corner.txt \
	  $(OPENROAD) -exit -no_splash scripts/clock_tree_report.tcl > $(CHECKS_BUILD)/clock/qrd_tile_$$corner.log 2>&1 || status=1; \
	  grep "^clock_tree\|^PASS\|^FAIL\|rror" $(CHECKS_BUILD)/clock/qrd_tile_$$corner.log; \
	done; exit $$status

check-clock-top:
	mkdir -p $(CHECKS_BUILD)/clock
	cd $(CHECKS_ROOT) && status=0; for corner in slow fast; do \
	  CLOCK_CORNER=$$corner CLOCK_REPORT=$(CHECKS_BUILD)/clock/rockling_qrd_$$corner.txt \
	  CLOCK_TOP_NETLIST=$(FLAT_TOP_NETLIST) CLOCK_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	  CLOCK_TOP_SPEF=$(FLAT_TOP_SPEF) CLOCK_TILE_SPEF=$(FLAT_TILE_SPEF) \
	  $(STA) -no_splash -exit scripts/clock_tree_report.tcl > $(CHECKS_BUILD)/clock/rockling_qrd_$$corner.log 2>&1 || status=1; \
	  grep "^clock_tree\|^PASS\|^FAIL\|^Error" $(CHECKS_BUILD)/clock/rockling_qrd_$$corner.log; \
	done; exit $$status

# The placed tile has no tree, so its skew is far over the limit. The routed
# top's tile pins, held to 100 ps instead of 245 ps, miss that limit alone.
check-clock-negative:
	mkdir -p $(CHECKS_BUILD)/clock_negative
	cd $(CHECKS_ROOT) && CLOCK_CORNER=slow CLOCK_DATABASE=$(CHECKS_TILE)/3_place.odb \
	  CLOCK_REPORT=$(CHECKS_BUILD)/clock_negative/qrd_tile_slow.txt \
	  $(OPENROAD) -exit -no_splash scripts/clock_tree_report.tcl > $(CHECKS_BUILD)/clock_negative/check.log 2>&1; \
	status=$$?; grep "^clock_tree\|^PASS\|^FAIL" $(CHECKS_BUILD)/clock_negative/check.log; \
	test $$status -eq 1 && grep -q "^clock_tree qrd_tile slow: core_clk skew [0-9.]* ps, limit 100" \
	  $(CHECKS_BUILD)/clock_negative/check.log && grep -q "^FAIL clock_tree" $(CHECKS_BUILD)/clock_negative/check.log
	cd $(CHECKS_ROOT) && CLOCK_CORNER=slow CLOCK_TILE_PIN_LIMIT=100 \
	  CLOCK_REPORT=$(CHECKS_BUILD)/clock_negative/rockling_qrd_slow.txt \
	  CLOCK_TOP_NETLIST=$(FLAT_TOP_NETLIST) CLOCK_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	  CLOCK_TOP_SPEF=$(FLAT_TOP_SPEF) CLOCK_TILE_SPEF=$(FLAT_TILE_SPEF) \
	  $(STA) -no_splash -exit scripts/clock_tree_report.tcl > $(CHECKS_BUILD)/clock_negative/top.log 2>&1; \
	status=$$?; grep "^clock_tree.*tile pin\|^PASS\|^FAIL" $(CHECKS_BUILD)/clock_negative/top.log; \
	test $$status -eq 1 && grep -q "^FAIL clock_tree rockling_qrd slow: .*, 1 limits missed" \
	  $(CHECKS_BUILD)/clock_negative/top.log

# CHANNELS AND TILE UTILIZATION
check-channels:
	cd $(CHECKS_ROOT) && $(OPENROAD) -exit -no_splash -python scripts/check_channels.py \
	  --top $(CHECKS_TOP)/$(CHANNEL_STAGE).odb --tile $(CHECKS_TILE)/6_final.odb

# u_tile7 moves 8 um east, which widens its channel to over 10 um.
check-channels-negative:
	mkdir -p $(CHECKS_BUILD)/channels_negative
	cd $(CHECKS_ROOT) && MOVE_DATABASE=$(CHECKS_TOP)/$(CHANNEL_STAGE).odb MOVE_INSTANCE=u_tile7 MOVE_DBU=8000 \
	  MOVE_OUTPUT=$(CHECKS_BUILD)/channels_negative/moved.odb \
	  $(OPENROAD) -exit -no_splash scripts/move_tile.tcl > $(CHECKS_BUILD)/channels_negative/move.log 2>&1
	cd $(CHECKS_ROOT) && $(OPENROAD) -exit -no_splash -python scripts/check_channels.py \
	  --top $(CHECKS_BUILD)/channels_negative/moved.odb > $(CHECKS_BUILD)/channels_negative/check.log 2>&1; \
	status=$$?; cat $(CHECKS_BUILD)/channels_negative/check.log; \
	test $$status -eq 1 && grep -q "^ERROR channels: u_tile6 to u_tile7 is 1[0-9.]* um wide" \
	  $(CHECKS_BUILD)/channels_negative/check.log

# HOLD BUFFERS
# A record, not a limit: the top's hold buffers by the endpoint that they serve and by the clock
# leaves of the registers at both ends. The floorplan database holds none, so the report must
# fail there by its own verdict. The ECO'd top has no floorplan database of its own, so its run
# reads the base top's (HOLD_NEGATIVE_DATABASE in scripts/signoff.mk).
HOLD_STAGE ?= 6_final
HOLD_NEGATIVE_DATABASE ?= $(CHECKS_TOP)/2_floorplan.odb
report-hold-buffers:
	cd $(CHECKS_ROOT) && $(OPENROAD) -exit -no_splash -python scripts/hold_buffers.py $(CHECKS_TOP)/$(HOLD_STAGE).odb

report-hold-buffers-negative:
	mkdir -p $(CHECKS_BUILD)/hold_buffers_negative
	cd $(CHECKS_ROOT) && $(OPENROAD) -exit -no_splash -python scripts/hold_buffers.py $(HOLD_NEGATIVE_DATABASE) \
	  > $(CHECKS_BUILD)/hold_buffers_negative/report.log 2>&1; \
	status=$$?; cat $(CHECKS_BUILD)/hold_buffers_negative/report.log; \
	test $$status -eq 1 && grep -q "^FAIL hold_buffers: no cell named hold" $(CHECKS_BUILD)/hold_buffers_negative/report.log

# POWER BY UNIT
# Sign-off's instance table of each level, split by unit and by clock branch.
POWER_SIGNOFF ?= $(CHECKS_ROOT)/build/signoff
POWER_DIR := $(CHECKS_BUILD)/power

report-power:
	mkdir -p $(POWER_DIR)
	cd $(CHECKS_ROOT) && $(OPENROAD) -exit -no_splash -python scripts/power_breakdown.py \
	  --odb $(CHECKS_TILE)/6_final.odb --instances $(POWER_SIGNOFF)/qrd_tile/power/instances.tsv \
	  --report $(POWER_SIGNOFF)/qrd_tile/report.json --level tile --clock core_clk > $(POWER_DIR)/qrd_tile.txt
	cd $(CHECKS_ROOT) && $(OPENROAD) -exit -no_splash -python scripts/power_breakdown.py \
	  --odb $(CHECKS_TOP)/6_final.odb --instances $(POWER_SIGNOFF)/rockling_qrd/power/instances.tsv \
	  --report $(POWER_SIGNOFF)/rockling_qrd/report.json --level top --clock core_clk --clock fab_clk \
	  > $(POWER_DIR)/rockling_qrd.txt
	cat $(POWER_DIR)/qrd_tile.txt $(POWER_DIR)/rockling_qrd.txt

# Estimate before routing, for a tile database, with the activity of an
# earlier sign-off run of the tile.
POWER_ESTIMATE_STAGE ?= 4_cts
POWER_ESTIMATE_RUN ?= $(POWER_SIGNOFF)/qrd_tile

estimate-power-tile:
	mkdir -p $(POWER_DIR)
	cd $(CHECKS_ROOT) && POWER_RUN=$(POWER_ESTIMATE_RUN) POWER_DATABASE=$(CHECKS_TILE)/$(POWER_ESTIMATE_STAGE).odb \
	  POWER_TABLE=$(POWER_DIR)/qrd_tile_$(POWER_ESTIMATE_STAGE).tsv \
	  $(OPENROAD) -exit -no_splash scripts/power_estimate.tcl > $(POWER_DIR)/qrd_tile_$(POWER_ESTIMATE_STAGE).log
	grep -A9 "^Group" $(POWER_DIR)/qrd_tile_$(POWER_ESTIMATE_STAGE).log
	cd $(CHECKS_ROOT) && $(OPENROAD) -exit -no_splash -python scripts/power_breakdown.py \
	  --odb $(CHECKS_TILE)/$(POWER_ESTIMATE_STAGE).odb --instances $(POWER_DIR)/qrd_tile_$(POWER_ESTIMATE_STAGE).tsv \
	  --level tile --clock core_clk

# An instance table with a line cut short must stop the report.
report-power-negative:
	mkdir -p $(POWER_DIR)/negative
	head -100 $(POWER_SIGNOFF)/qrd_tile/power/instances.tsv | sed '50s/\t[^\t]*$$//' > $(POWER_DIR)/negative/instances.tsv
	cd $(CHECKS_ROOT) && $(OPENROAD) -exit -no_splash -python scripts/power_breakdown.py \
	  --odb $(CHECKS_TILE)/6_final.odb --instances $(POWER_DIR)/negative/instances.tsv \
	  --level tile --clock core_clk > $(POWER_DIR)/negative/report.log 2>&1; \
	status=$$?; cat $(POWER_DIR)/negative/report.log; \
	test $$status -eq 1 && grep -q "^ERROR power_breakdown: line 50 " $(POWER_DIR)/negative/report.log

# FLAT TIMING
# Eight sessions: flat and with the tile's views, in func and shift mode, each
# at SS for setup and at FF for hold. Four run at a time on one thread each,
# the flat ones first since they take longest. The comparison runs only when
# every session has written its endpoints.
FLAT_SESSIONS := $(foreach design,flat model,$(foreach mode,func shift,$(foreach corner,slow fast,$(design)_$(mode)_$(corner))))
FLAT_JOBS ?= 4

check-flat-timing:
	mkdir -p $(FLAT_DIR)
	rm -f $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session).txt $(FLAT_DIR)/$(session).log)
	start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(FLAT_JOBS) -k --output-sync=target \
	  $(addprefix flat-timing-session-,$(FLAT_SESSIONS)) || { echo "FAIL flat_timing: a timing session did not finish"; exit 1; }; \
	echo "flat_timing: $(words $(FLAT_SESSIONS)) sessions in $$(( $$(date +%s) - start )) s"
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/compare_timing.py $(FLAT_DIR)

# One session, named design_mode_corner
flat-timing-session-%:
	cd $(CHECKS_ROOT) && FLAT_DESIGN=$(word 1,$(subst _, ,$*)) FLAT_MODE=$(word 2,$(subst _, ,$*)) \
	  FLAT_CORNER=$(word 3,$(subst _, ,$*)) FLAT_STAGE=$(FLAT_STAGE) FLAT_ENDPOINTS=$(FLAT_DIR)/$*.txt \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
	  FLAT_TILE_LIB=$(CHECKS_VIEWS)/qrd_tile_$(word 3,$(subst _, ,$*)).lib \
	  $(STA) -threads 1 -no_splash -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1; \
	status=$$?; grep "^flat_timing\|^FAIL\|^Error" $(FLAT_DIR)/$*.log; \
	test $$status -eq 0 && grep -q "^DONE flat_timing $(subst _, ,$*)$$" $(FLAT_DIR)/$*.log

# A trial before routing: netlists and estimated parasitics of the placed
# databases, with ideal clocks.
check-flat-timing-placed:
	mkdir -p $(CHECKS_BUILD)/flat_placed
	cd $(CHECKS_ROOT) && for level in qrd_tile rockling_qrd; do \
	  PLACED_DATABASE=$(CHECKS_ROOT)/build/$$level/results/asap7/$$level/base/3_place.odb \
	  PLACED_SPEF=$(CHECKS_BUILD)/flat_placed/$$level.spef PLACED_NETLIST=$(CHECKS_BUILD)/flat_placed/$$level.v \
	  $(OPENROAD) -exit -no_splash scripts/write_placed_views.tcl > $(CHECKS_BUILD)/flat_placed/$$level.log 2>&1 || exit 1; \
	done
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-flat-timing FLAT_STAGE=placed \
	  FLAT_DIR=$(CHECKS_BUILD)/flat_placed/timing \
	  FLAT_TOP_NETLIST=$(CHECKS_BUILD)/flat_placed/rockling_qrd.v FLAT_TILE_NETLIST=$(CHECKS_BUILD)/flat_placed/qrd_tile.v \
	  FLAT_TOP_SPEF=$(CHECKS_BUILD)/flat_placed/rockling_qrd.spef FLAT_TILE_SPEF=$(CHECKS_BUILD)/flat_placed/qrd_tile.spef

# The flat endpoints of the last run are compared with a copy of themselves in
# which one setup slack in func mode is 20 ps better.
FLAT_NEGATIVE_DIR = $(CHECKS_BUILD)/flat_timing_negative
check-flat-timing-negative:
	mkdir -p $(FLAT_NEGATIVE_DIR)
	for session in func_slow func_fast shift_slow shift_fast; do \
	  cp $(FLAT_DIR)/flat_$$session.txt $(FLAT_NEGATIVE_DIR)/ || exit 1; \
	  sed -e '1s/^session flat /session model /' $(FLAT_DIR)/flat_$$session.txt > $(FLAT_NEGATIVE_DIR)/model_$$session.txt; \
	done
	awk 'NR == 1 { sub(/^session flat /, "session model ") } NR > 1 && !done && $$3 != "INF" { $$3 = sprintf("%.2f", $$3 + 20); done = 1 } { print }' \
	  $(FLAT_DIR)/flat_func_slow.txt > $(FLAT_NEGATIVE_DIR)/model_func_slow.txt
	! cmp -s $(FLAT_DIR)/flat_func_slow.txt $(FLAT_NEGATIVE_DIR)/model_func_slow.txt
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/compare_timing.py $(FLAT_NEGATIVE_DIR) \
	  > $(FLAT_NEGATIVE_DIR)/check.log 2>&1; \
	status=$$?; cat $(FLAT_NEGATIVE_DIR)/check.log; \
	test $$status -eq 1 && grep -q "^FAIL flat_timing: 1 endpoints differ .*(func setup SS 1 of " $(FLAT_NEGATIVE_DIR)/check.log

# FLAT TIMING REPORT
# Written for chip integration into the hand-off folder from the endpoints of
# the last check-flat-timing run, which it does not repeat.
HANDOFF_DIR ?= $(CHECKS_ROOT)/build/handoff
flat-timing-report:
	mkdir -p $(HANDOFF_DIR)/flat_timing
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/flat_report.py $(FLAT_DIR) --out $(HANDOFF_DIR)/flat_timing/report.txt

# The endpoints of the last run without the views' shift-mode hold session
flat-timing-report-negative:
	mkdir -p $(FLAT_NEGATIVE_DIR)/report
	rm -f $(FLAT_NEGATIVE_DIR)/report/*.txt
	for session in $(filter-out model_shift_fast,$(FLAT_SESSIONS)); do \
	  cp $(FLAT_DIR)/$$session.txt $(FLAT_NEGATIVE_DIR)/report/ || exit 1; \
	done
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/flat_report.py $(FLAT_NEGATIVE_DIR)/report \
	  --out $(FLAT_NEGATIVE_DIR)/report/report.txt > $(FLAT_NEGATIVE_DIR)/report/check.log 2>&1; \
	status=$$?; cat $(FLAT_NEGATIVE_DIR)/report/check.log; \
	test $$status -eq 1 && test ! -e $(FLAT_NEGATIVE_DIR)/report/report.txt && \
	  grep -q "^FAIL flat_timing_report: .*/model_shift_fast.txt is missing" $(FLAT_NEGATIVE_DIR)/report/check.log
