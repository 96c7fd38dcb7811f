PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
CI_OUT := $(CURDIR)/build/ci

.PHONY: ci test-model test-units function-tile function-top function-eco early-tile early-top ci-tile-views ci-checks

# MODEL
# Release 1.3's generator checks its own five cases by name, because the
# folder also holds the norm floor's case. The patched generator checks every
# committed case, and the floor's model tests run in a process of their own
# with the patched model.
RELEASE_CASES := workload users corners short config

test-model: eco-sources
	$(PYTHON) -m pytest -q tests/test_model.py tests/test_stitch_spef.py tests/test_power_compare.py \
	  tests/test_eco_prove.py
	$(PYTHON) model/gen_cases.py --check $(addprefix --case ,$(RELEASE_CASES))
	$(PYTHON) -m pytest -q tests/test_model_floor.py
	$(PYTHON) $(ECO_SOURCES)/model/gen_cases.py --check

# UNIT TESTS
test-units:
	$(MAKE) -C tests/tile all
	$(MAKE) -C tests/top_unit

# FUNCTION AT BOTH LEVELS
function-top:
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/rockling_qrd.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/rockling_qrd_function

function-tile:
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/qrd_tile.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/qrd_tile_function

function-eco: eco-sources
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/rockling_qrd_eco.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/rockling_qrd_eco_function

# CONSTRAINTS BEFORE ROUTING
early-tile: tile-place
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/qrd_tile.toml --early $(TILE_RESULTS)/3_place.odb --out $(CI_OUT)/qrd_tile_early

# CI places only the tile, so the top is synthesized against the placed
# tile's views.
ci-tile-views:
	$(MAKE) tile-views TILE_VIEW_SOURCE=3_place

early-top: ci-tile-views
	$(MAKE) rockling_qrd-synth
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/rockling_qrd.toml --early $(ROCKLING_QRD_RESULTS)/1_2_yosys.v --out $(CI_OUT)/rockling_qrd_early

# OWN CHECKS THAT NEED NO ROUTED DATABASE
ci-checks: tile-place
	$(MAKE) check-four-state check-four-state-negative check-scan-tile check-scan-negative

ci: test-model test-units function-top function-tile function-eco eco-trace eco-trace-negative eco-reset-negative \
  tile-place tile-check \
  check-floorplan-negative early-tile early-top ci-checks
