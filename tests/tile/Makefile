REPO := $(abspath ../..)
BUILD := $(REPO)/build/tile_unit
PYTHON ?= python3
THREADS ?= 2

RTL := $(REPO)/rtl/qrd_pkg.sv \
       $(REPO)/rtl/qrd_gain_correct.sv \
       $(REPO)/rtl/qrd_cordic_rotator.sv \
       $(REPO)/rtl/qrd_vector_cell.sv \
       $(REPO)/rtl/qrd_rotation_cell.sv \
       $(REPO)/rtl/qrd_chain_link.sv \
       $(REPO)/rtl/qrd_return_stage.sv \
       $(REPO)/rtl/qrd_tile_control.sv \
       $(REPO)/rtl/qrd_clock_gate.sv \
       $(REPO)/rtl/qrd_tile.sv
MODELS := ../models/ICGx1_ASAP7_75t_R.sv
VECTORS := $(BUILD)/cases.hex
CASES = $$(wc -l < $(BUILD)/cases.txt)

.PHONY: all lint test negative micro clean

all: lint test negative micro

lint:
	verilator --lint-only -Wall lint.vlt $(RTL) $(MODELS) --top-module qrd_tile

$(VECTORS): make_vectors.py $(REPO)/model/qrd_model.py $(REPO)/model/gen_cases.py $(REPO)/rtl/qrd_pkg.sv
	$(PYTHON) make_vectors.py $@

$(BUILD)/obj/Vtile_tb: $(RTL) $(MODELS) tile_tb.sv
	mkdir -p $(BUILD)/obj
	verilator --binary --timing --assert --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tile_tb -Mdir $(BUILD)/obj $(RTL) $(MODELS) tile_tb.sv

# Every case through one tile, with a reset in the middle of the first pass
test: $(BUILD)/obj/Vtile_tb $(VECTORS)
	$(BUILD)/obj/Vtile_tb +vectors=$(VECTORS) +cases=$(CASES) | tee $(BUILD)/test.log
	grep -q '^PASS' $(BUILD)/test.log

# A y stream 10 cycles early must stop the run on the landing assertion
negative: $(BUILD)/obj/Vtile_tb $(VECTORS)
	! $(BUILD)/obj/Vtile_tb +vectors=$(VECTORS) +cases=2 +early=10 > $(BUILD)/negative.log 2>&1
	grep -q 'y_lands_in_slot' $(BUILD)/negative.log
	@echo "negative test: y_lands_in_slot fired as expected"

clean:
	rm -rf $(BUILD)/obj $(VECTORS) $(BUILD)/cases.txt $(BUILD)/*.log

# The same cases with 12 and 13 micro-rotations, from a copy of the package
MICRO_VARIANTS := 13 14

micro: $(addprefix micro-,$(MICRO_VARIANTS))

micro-%: $(RTL) $(MODELS) tile_tb.sv make_vectors.py
	mkdir -p $(BUILD)/micro$*
	sed 's/MICRO_ROTATIONS = [0-9]*;/MICRO_ROTATIONS = $*;/' $(REPO)/rtl/qrd_pkg.sv > $(BUILD)/micro$*/qrd_pkg.sv
	grep -q 'MICRO_ROTATIONS = $*;' $(BUILD)/micro$*/qrd_pkg.sv
	$(PYTHON) make_vectors.py --package $(BUILD)/micro$*/qrd_pkg.sv $(BUILD)/micro$*/cases.hex
	verilator --binary --timing --assert --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tile_tb -Mdir $(BUILD)/micro$*/obj $(BUILD)/micro$*/qrd_pkg.sv \
	  $(filter-out $(REPO)/rtl/qrd_pkg.sv,$(RTL)) $(MODELS) tile_tb.sv
	$(BUILD)/micro$*/obj/Vtile_tb +vectors=$(BUILD)/micro$*/cases.hex \
	  +cases=$$(wc -l < $(BUILD)/micro$*/cases.txt) | tee $(BUILD)/micro$*/test.log
	grep -q '^PASS' $(BUILD)/micro$*/test.log
