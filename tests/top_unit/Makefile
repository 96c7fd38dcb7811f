REPOSITORY := $(abspath ../..)
BUILD := $(REPOSITORY)/build/top_unit
RTL := $(REPOSITORY)/rtl
PYTHON ?= python3
JOBS ?= 2

VERILATOR_FLAGS := --binary --timing --assert -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style

INGEST_SOURCES := $(RTL)/qrd_pkg.sv $(RTL)/macro/fakeregfile_128x64.sv $(RTL)/qrd_clock_gate.sv \
	../models/ICGx1_ASAP7_75t_R.sv $(RTL)/qrd_square.sv $(RTL)/qrd_bank.sv $(RTL)/qrd_ingest_stage.sv \
	$(RTL)/qrd_ingest.sv tb_ingest.sv
RESULT_SOURCES := $(RTL)/qrd_pkg.sv $(RTL)/macro/fakeregfile_128x64.sv $(RTL)/qrd_clock_gate.sv \
	../models/ICGx1_ASAP7_75t_R.sv $(RTL)/qrd_bank.sv $(RTL)/qrd_result.sv tb_result.sv
REGS_SOURCES := $(RTL)/qrd_pkg.sv $(RTL)/qrd_sync.sv $(RTL)/qrd_reset_sync.sv $(RTL)/qrd_clock_gate.sv \
	../models/ICGx1_ASAP7_75t_R.sv $(RTL)/qrd_ahb_regs.sv $(RTL)/qrd_core_crossing.sv tb_regs.sv
TOP_SOURCES := $(RTL)/qrd_pkg.sv $(filter-out $(RTL)/qrd_pkg.sv,$(wildcard $(RTL)/*.sv)) \
	$(RTL)/macro/fakeregfile_128x64.sv

TESTS := ingest result regs

.PHONY: all lint $(TESTS) FORCE

all: lint $(TESTS)

lint:
	verilator --lint-only -Wall --top-module rockling_qrd waivers.vlt $(TOP_SOURCES) ../models/ICGx1_ASAP7_75t_R.sv

$(BUILD)/vectors/ingest_stream.hex: vectors.py $(REPOSITORY)/model/qrd_model.py
	$(PYTHON) vectors.py $(BUILD)/vectors

$(BUILD)/%/obj/tb_%: $(BUILD)/vectors/ingest_stream.hex FORCE
	mkdir -p $(BUILD)/$*
	verilator $(VERILATOR_FLAGS) --top-module tb_$* -Mdir $(BUILD)/$*/obj -o tb_$* \
	  $(filter $(REPOSITORY)/%,$($(shell echo $* | tr a-z A-Z)_SOURCES)) \
	  $(addprefix $(CURDIR)/,$(filter-out $(REPOSITORY)/%,$($(shell echo $* | tr a-z A-Z)_SOURCES))) \
	  > $(BUILD)/$*/build.log 2>&1 \
	  || (tail -20 $(BUILD)/$*/build.log; exit 1)

# A run passes only on its own PASS line.
$(TESTS): %: $(BUILD)/%/obj/tb_%
	cd $(BUILD) && ./$*/obj/tb_$* > $*/run.log 2>&1; status=$$?; \
	  grep -v '^- ' $*/run.log; \
	  test $$status -eq 0 && grep -q '^PASS tb_$*$$' $*/run.log
