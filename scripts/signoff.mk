# WHOLE SIGN-OFF
# 'make signoff' rebuilds release 1.3 from the RTL to GDS (the tile and the base
# top), applies the norm-floor ECO to the base top's routed database, and runs
# the signoff command on the tile, the base top and the ECO'd top, each with
# --record (which writes runs/signoff.csv) and then with --release against that
# record. The project's own checks and the hand-off views are made from the
# ECO'd top. Each step's exit status is written to build/signoff/steps.txt, and
# the target fails at the end if any step failed. A layout step that fails
# stops its own sequence at once, because nothing after it can run.
#
# Runs that read different databases go side by side: the tile's sign-off
# beside the base top's flow, and the base top's sign-off beside the ECO and
# the ECO'd top's own checks. Records are written one at a time.
SIGNOFF_BUILD := $(CURDIR)/build/signoff
SIGNOFF_STEPS := $(SIGNOFF_BUILD)/steps.txt
SIGNOFF_CORES ?= 6
SIGNOFF_RELEASE_BUILD := $(CURDIR)/build/signoff_release
ECO_TOP := $(ROCKLING_QRD_WORK)/results/asap7/rockling_qrd/eco
ECO_CHECKS := CHECKS_TOP=$(ECO_TOP) HANDOFF_TOP_RESULTS=$(ECO_TOP) \
  SCAN_STAGE=6_final CLOCK_STAGE=6_final CHANNEL_STAGE=6_final \
  HOLD_NEGATIVE_DATABASE=$(ROCKLING_QRD_RESULTS)/2_floorplan.odb

SIGNOFF_OWN_CHECKS := check-four-state-eco check-four-state-negative \
  check-scan-tile check-scan-top check-scan-negative \
  check-pin-offsets check-pin-offsets-negative \
  check-clock-tile check-clock-top check-clock-negative \
  check-channels check-channels-negative \
  check-slvt check-slvt-negative \
  check-flat-timing check-flat-timing-negative flat-timing-report-negative \
  report-hold-buffers report-hold-buffers-negative \
  handoff check-views-negative \
  check-tile-power-count check-tile-power-count-negative \
  check-eco-frozen-table check-eco-frozen-table-negative

# One step: runs the command, appends its name and exit status, never fails.
define signoff_step
	status=0; $(2) || status=$$?; echo "$(1) $$status" >> $(SIGNOFF_STEPS)
endef
define signoff_run
	$(call signoff_step,signoff$(3)-$(1),$(SIGNOFF) run -j $(SIGNOFF_CORES) $(2) signoff/$(1).toml --out $(if $(3),$(SIGNOFF_RELEASE_BUILD),$(SIGNOFF_BUILD))/$(1))
endef

.PHONY: signoff signoff-layouts signoff-after-layouts signoff-tile-runs signoff-base-record \
  signoff-base-release signoff-eco-layout signoff-eco-record signoff-eco-release signoff-eco-own \
  signoff-base-top signoff-eco-synth check-slvt check-slvt-negative check-four-state-eco \
  signoff-eco-gatesim check-gatesim-eco

signoff:
	mkdir -p $(SIGNOFF_BUILD)
	rm -f $(SIGNOFF_STEPS)
	$(MAKE) --no-print-directory signoff-layouts
	status=0; $(MAKE) --no-print-directory -j 3 -k signoff-after-layouts || status=$$?; \
	  echo "== steps (name, exit status)"; cat $(SIGNOFF_STEPS); \
	  test $$status -eq 0 && ! grep -qv " 0$$" $(SIGNOFF_STEPS)

# The tile's views feed the top, so the tile comes first. The tile's runs then
# go beside the base top's flow and the ECO's synthesis.
#
# Every step that runs a flow or a check is a make of its own at -j 1: ORFS's
# rules are written for one job, and under a parallel parent its floorplan
# step found no rule for 2_1_floorplan.sdc. The top's floorplan.mk, which the
# base and the ECO's synthesis both include, is written before they start.
signoff-layouts:
	$(MAKE) --no-print-directory tile-views
	$(MAKE) --no-print-directory -j 1 $(ROCKLING_QRD_WORK)/floorplan.mk
	$(MAKE) --no-print-directory -j 3 signoff-base-top signoff-eco-synth signoff-tile-runs

signoff-base-top:
	$(MAKE) --no-print-directory -j 1 rockling_qrd-final

signoff-eco-synth:
	$(MAKE) --no-print-directory -j 1 eco-sources
	$(MAKE) --no-print-directory -j 1 rockling_qrd_eco-synth

# The tile's record, its release bar and its power at the other positions
signoff-tile-runs:
	$(call signoff_run,qrd_tile,--record,)
	$(call signoff_run,qrd_tile,--release,-release)
	$(call signoff_step,power-positions,$(MAKE) --no-print-directory -j 2 power-positions)

signoff-after-layouts: signoff-base-release signoff-eco-release signoff-eco-own signoff-eco-gatesim

# The top's 'levels' check reads the tile's whole run under build/signoff. The
# power report splits both runs' instance tables by unit.
signoff-base-record:
	$(call signoff_run,rockling_qrd,--record,)
	$(call signoff_step,report-power,$(MAKE) --no-print-directory -j 1 report-power)
	$(call signoff_step,report-power-negative,$(MAKE) --no-print-directory -j 1 report-power-negative)

signoff-base-release: signoff-base-record
	$(call signoff_run,rockling_qrd,--release,-release)

# The ECO starts from the base top's routed database of this run. A stage that
# fails ends the ECO's sequence.
signoff-eco-layout:
	for stage in rockling_qrd_eco-patch rockling_qrd_eco-route rockling_qrd_eco-final; do \
	  status=0; $(MAKE) --no-print-directory -j 1 $$stage || status=$$?; \
	  echo "$$stage $$status" >> $(SIGNOFF_STEPS); test $$status -eq 0 || exit 1; \
	done

signoff-eco-record: signoff-eco-layout signoff-base-record
	$(call signoff_run,rockling_qrd_eco,--record,)

signoff-eco-release: signoff-eco-record
	$(call signoff_run,rockling_qrd_eco,--release,-release)

# Sign-off's gatesim runs the locked runs only. The ECO's own runs go through
# the benches that it compiled for the synthesized and final netlists.
signoff-eco-gatesim: signoff-eco-record
	$(call signoff_step,check-gatesim-eco,$(MAKE) --no-print-directory -j 1 check-gatesim-eco)

check-gatesim-eco:
	$(CHECKS_PYTHON) scripts/gatesim_extra.py --config signoff/rockling_qrd_eco.toml \
	  --design designs/rockling_qrd_eco.json --gatesim $(SIGNOFF_BUILD)/rockling_qrd_eco/gatesim \
	  --out $(CHECKS_BUILD)/gatesim_eco

signoff-eco-own: signoff-eco-layout
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  status=0; $(MAKE) --no-print-directory -j 1 $$check $(ECO_CHECKS) || status=$$?; \
	  echo "$$check $$status" >> $(SIGNOFF_STEPS); \
	done

# FOUR-STATE RESET OF THE PATCHED RTL
check-four-state-eco:
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) scripts/run_four_state.py --out $(CHECKS_BUILD)/four_state_eco \
	  $(foreach file,$(notdir $(wildcard rtl/*.sv)),--replace rtl/$(file)=build/eco/rtl/$(file))

# SLVT SHARE OF THE FINAL LAYOUTS
# Tile utilization is judged with the channel widths (check-channels).
check-slvt:
	status=0; for database in $(CHECKS_TILE)/6_final.odb $(CHECKS_TOP)/6_final.odb; do \
	  $(OPENROAD) -exit -no_splash -python flow/common/slvt_share.py $$database || status=1; \
	done; exit $$status

# The tile with every cell swapped to its SLVT twin is far over the limit.
check-slvt-negative:
	mkdir -p build/checks/slvt_negative
	$(OPENROAD) -exit -no_splash -python scripts/slvt_negative.py $(TILE_RESULTS)/6_final.odb \
	  build/checks/slvt_negative/all_slvt.odb > build/checks/slvt_negative/swap.log 2>&1
	$(OPENROAD) -exit -no_splash -python flow/common/slvt_share.py build/checks/slvt_negative/all_slvt.odb \
	  > build/checks/slvt_negative/check.log 2>&1; \
	status=$$?; tail -2 build/checks/slvt_negative/check.log; \
	test $$status -eq 1 && grep -q "^FAIL slvt: " build/checks/slvt_negative/check.log
