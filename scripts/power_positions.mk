# TILE POWER BY POSITION
# The tile's own run measures power as u_tile0, which rotates only rows k+1 to
# 7 for user k, while every other tile rotates all eight rows. These runs measure
# the same netlist at the other positions. Two runs of two cores each side by
# side: make -j 2 power-positions
POSITIONS ?= u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7
POSITIONS_BUILD := build/signoff_positions
POSITIONS_CORES ?= 2
POSITION_RUNS := $(addprefix power-position-,$(POSITIONS))

.PHONY: power-positions check-tile-power-count check-tile-power-count-negative $(POSITION_RUNS)

power-positions: $(POSITION_RUNS)
	@printf '%-10s %10s\n' position power_mw
	@for position in $(POSITIONS); do \
	  power=$$(jq -er 'select(.checks.power.status == "pass") | .figures.power_mw | numbers' \
	    $(POSITIONS_BUILD)/$$position/report.json) || { echo "no power_mw for $$position"; exit 1; }; \
	  printf '%-10s %10.4f\n' $$position $$power; \
	done

# The copy differs from designs/qrd_tile.json in the bench instance alone.
$(POSITION_RUNS): power-position-%:
	mkdir -p $(POSITIONS_BUILD)/designs
	sed 's/"instance": "dut\.u_tile0"/"instance": "dut.$*"/' designs/qrd_tile.json \
	  > $(POSITIONS_BUILD)/designs/qrd_tile_$*.json
	grep -q '"instance": "dut\.$*"' $(POSITIONS_BUILD)/designs/qrd_tile_$*.json
	$(SIGNOFF) run -j $(POSITIONS_CORES) signoff/qrd_tile.toml --only power \
	  -D design_file=$(POSITIONS_BUILD)/designs/qrd_tile_$*.json --out $(POSITIONS_BUILD)/$*

# Each top must count every tile at no less than the largest figure measured.
POSITIONS_TOPS ?= signoff/rockling_qrd.toml signoff/rockling_qrd_eco.toml
check-tile-power-count:
	@measured=$$(for position in $(POSITIONS); do \
	  jq -er 'select(.checks.power.status == "pass") | .figures.power_mw | numbers' \
	    $(POSITIONS_BUILD)/$$position/report.json || echo missing; done | sort -g | tail -1); \
	case "$$measured" in ''|missing) echo "FAIL tile_power_count: a position has no power figure"; exit 1;; esac; \
	status=0; for config in $(POSITIONS_TOPS); do \
	  counted=$$(sed -n 's/^macro_mw\.qrd_tile *= *\([0-9.]*\).*/\1/p' $$config); \
	  if [ -z "$$counted" ]; then echo "FAIL tile_power_count: $$config sets no macro_mw.qrd_tile"; status=1; \
	  elif awk -v c=$$counted -v m=$$measured 'BEGIN { exit !(c < m) }'; then \
	    echo "FAIL tile_power_count: $$config counts $$counted mW a tile, measured up to $$measured mW"; status=1; \
	  else echo "tile_power_count: $$config counts $$counted mW a tile, measured up to $$measured mW"; fi; \
	done; exit $$status

# A configuration without the setting must fail.
check-tile-power-count-negative:
	mkdir -p $(POSITIONS_BUILD)/negative
	sed '/^macro_mw\.qrd_tile/d' signoff/rockling_qrd.toml > $(POSITIONS_BUILD)/negative/rockling_qrd.toml
	! cmp -s signoff/rockling_qrd.toml $(POSITIONS_BUILD)/negative/rockling_qrd.toml
	$(MAKE) --no-print-directory check-tile-power-count POSITIONS_TOPS=$(POSITIONS_BUILD)/negative/rockling_qrd.toml \
	  > $(POSITIONS_BUILD)/negative/check.log 2>&1; \
	status=$$?; cat $(POSITIONS_BUILD)/negative/check.log; \
	test $$status -ne 0 && grep -q "^FAIL tile_power_count: .* sets no macro_mw.qrd_tile" $(POSITIONS_BUILD)/negative/check.log
