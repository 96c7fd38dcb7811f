# WHOLE SIGN-OFF
# 'make signoff' rebuilds both levels from the RTL to GDS, runs the signoff
# command on the tile and then on the top (each with --record, which writes
# runs/signoff.csv), then again with --release against that record. Beside
# those run the project's own checks and their negative runs, and last the
# hand-off views.
# Every step after the layouts runs even when an earlier one fails; each step's
# exit status is written to build/signoff/steps.txt, and the target fails at
# the end if any step failed. A layout step that fails stops it at
# once, because nothing after it can run.
SIGNOFF_BUILD := $(CURDIR)/build/signoff
SIGNOFF_STEPS := $(SIGNOFF_BUILD)/steps.txt
SIGNOFF_CORES ?= 8
FINAL_CHECKS := SCAN_STAGE=6_final CLOCK_STAGE=6_final CHANNEL_STAGE=6_final

SIGNOFF_OWN_CHECKS := check-four-state check-four-state-negative \
  check-scan-tile check-scan-top check-scan-negative \
  check-pin-offsets check-pin-offsets-negative \
  check-clock-tile check-clock-top check-clock-negative \
  check-channels check-channels-negative \
  check-slvt check-slvt-negative \
  check-flat-timing check-flat-timing-negative flat-timing-report-negative \
  report-hold-buffers report-hold-buffers-negative

# Hand-off views of both levels and the flat timing report, once the checks have run
SIGNOFF_HANDOFF := handoff check-views-negative

# The release bar compares the figures with the record, and the command refuses
# --record and --release in one run, so the bar runs second, into a folder of
# its own.
SIGNOFF_RUN_FLAGS ?= --record
SIGNOFF_RELEASE_BUILD := $(CURDIR)/build/signoff_release

.PHONY: signoff signoff-layouts signoff-command signoff-own signoff-runs signoff-release-runs signoff-checks signoff-handoff check-slvt check-slvt-negative

# The signoff runs and the own checks read only the layouts, so the two
# sequences run side by side, 8 cores for the command and up to 4 for the
# checks. Within each sequence the steps keep their order.
signoff: signoff-layouts
	mkdir -p $(SIGNOFF_BUILD)
	rm -f $(SIGNOFF_STEPS)
	$(MAKE) --no-print-directory -j 2 signoff-command signoff-own
	@echo "== steps (name, exit status)"; cat $(SIGNOFF_STEPS)
	@! grep -qv " 0$$" $(SIGNOFF_STEPS)

signoff-command:
	$(MAKE) --no-print-directory -j 1 signoff-runs signoff-release-runs

signoff-own:
	$(MAKE) --no-print-directory -j 1 signoff-checks signoff-handoff

# The tile's views (6_final) feed the top, so the tile comes first.
signoff-layouts:
	$(MAKE) --no-print-directory tile-views
	$(MAKE) --no-print-directory rockling_qrd-final

# The top's 'levels' check reads the tile's whole run under build/signoff. The
# power report splits both runs' instance tables by unit.
signoff-runs:
	status=0; $(SIGNOFF) run -j $(SIGNOFF_CORES) $(SIGNOFF_RUN_FLAGS) signoff/qrd_tile.toml \
	  --out $(SIGNOFF_BUILD)/qrd_tile || status=$$?; echo "signoff-qrd_tile $$status" >> $(SIGNOFF_STEPS)
	status=0; $(SIGNOFF) run -j $(SIGNOFF_CORES) $(SIGNOFF_RUN_FLAGS) signoff/rockling_qrd.toml \
	  --out $(SIGNOFF_BUILD)/rockling_qrd || status=$$?; echo "signoff-rockling_qrd $$status" >> $(SIGNOFF_STEPS)
	for step in report-power report-power-negative; do \
	  status=0; $(MAKE) --no-print-directory $$step || status=$$?; \
	  echo "$$step $$status" >> $(SIGNOFF_STEPS); \
	done

signoff-release-runs:
	status=0; $(SIGNOFF) run -j $(SIGNOFF_CORES) --release signoff/qrd_tile.toml \
	  --out $(SIGNOFF_RELEASE_BUILD)/qrd_tile || status=$$?; echo "signoff-release-qrd_tile $$status" >> $(SIGNOFF_STEPS)
	status=0; $(SIGNOFF) run -j $(SIGNOFF_CORES) --release signoff/rockling_qrd.toml \
	  --out $(SIGNOFF_RELEASE_BUILD)/rockling_qrd || status=$$?; echo "signoff-release-rockling_qrd $$status" >> $(SIGNOFF_STEPS)

signoff-checks:
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  status=0; $(MAKE) --no-print-directory $$check $(FINAL_CHECKS) || status=$$?; \
	  echo "$$check $$status" >> $(SIGNOFF_STEPS); \
	done

signoff-handoff:
	for step in $(SIGNOFF_HANDOFF); do \
	  status=0; $(MAKE) --no-print-directory $$step || status=$$?; \
	  echo "$$step $$status" >> $(SIGNOFF_STEPS); \
	done

# SLVT SHARE OF THE FINAL LAYOUTS
# Tile utilization is judged with the channel widths (check-channels).
check-slvt:
	status=0; for level in qrd_tile rockling_qrd; do \
	  $(OPENROAD) -exit -no_splash -python flow/common/slvt_share.py \
	    build/$$level/results/asap7/$$level/base/6_final.odb || status=1; \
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
