# ECO SOURCES
# Release 1.3's RTL, model and testbench stay as they are. The norm floor and
# the reset-crossing fix are patches that apply in name order to copies under
# build/eco; a patch that does not apply cleanly stops the build.
ECO_SOURCES := $(CURDIR)/build/eco
ECO_PATCHES := $(wildcard eco/*.patch)

.PHONY: eco-sources

eco-sources:
	rm -rf $(ECO_SOURCES).new
	mkdir -p $(ECO_SOURCES).new
	cp -r rtl tb model $(ECO_SOURCES).new/
	for patch_file in $(ECO_PATCHES); do \
	  patch -p1 -s -N -d $(ECO_SOURCES).new < $$patch_file || exit 1; \
	done
	! find $(ECO_SOURCES).new -name '*.rej' -o -name '*.orig' | grep .
	rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $(ECO_SOURCES)/model
	mkdir -p $(ECO_SOURCES)
	mv $(ECO_SOURCES).new/* $(ECO_SOURCES)/
	rmdir $(ECO_SOURCES).new

# FLOOR 0 AGAINST RELEASE 1.3
# The patched testbench runs every run of design.json twice, on release 1.3's
# RTL with the reset-crossing fix and on the whole patched RTL with NORM_FLOOR
# at its reset value, and with +trace prints every output port on each rising
# edge of its clock. The traces must be equal line for line. Each run must also
# end in BENCH PASS, because a run that stops early leaves a short trace on both
# sides. The fix is applied on both sides because it changes STATUS after any
# start-up whose fab reset ends while the core is still in reset, as the
# bench's start-up does.
ECO_RESET_PATCH := eco/rtl_reset.patch
ECO_TRACE ?= $(ECO_SOURCES)/trace
ECO_TRACE_JOBS ?= 4
ECO_TRACE_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j $(ECO_TRACE_JOBS) -Wno-fatal -Wno-lint \
  -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD --x-initial unique --x-assign unique --top-module rockling_qrd_tb \
  -CFLAGS -O1
ECO_TRACE_MODELS := rtl/macro/fakeregfile_128x64.sv tests/models/ICGx1_ASAP7_75t_R.sv
ECO_BASE_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_PATCHED_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/rockling_qrd_eco.json"))["files"]))')
ECO_TRACE_PERIOD := +period_ns=0.8888

# Fails unless both traces exist, hold something and are equal.
define eco_compare_traces
test -s $(1) || { echo "FAIL trace $(1) is missing or empty"; exit 1; }; \
test -s $(2) || { echo "FAIL trace $(2) is missing or empty"; exit 1; }; \
cmp -s $(1) $(2) || { echo "FAIL traces $(1) and $(2) differ:"; diff $(1) $(2) | head -n 6; exit 1; }
endef

.PHONY: eco-trace eco-trace-negative

eco-trace: eco-sources
	rm -rf $(ECO_TRACE)
	mkdir -p $(ECO_TRACE)/base $(ECO_TRACE)/patched
	cp -r rtl $(ECO_TRACE)/base/
	patch -p1 -s -N -d $(ECO_TRACE)/base < $(ECO_RESET_PATCH)
	$(ECO_TRACE_VERILATOR) -Mdir $(ECO_TRACE)/base/obj -o bench $(ECO_TRACE_MODELS) \
	  $(addprefix $(ECO_TRACE)/base/,$(ECO_BASE_RTL)) \
	  $(ECO_SOURCES)/tb/rockling_qrd_tb.sv > $(ECO_TRACE)/base/build.log 2>&1 \
	  || { tail -n 20 $(ECO_TRACE)/base/build.log; exit 1; }
	$(ECO_TRACE_VERILATOR) -Mdir $(ECO_TRACE)/patched/obj -o bench $(ECO_TRACE_MODELS) $(ECO_PATCHED_RTL) \
	  $(ECO_SOURCES)/tb/rockling_qrd_tb.sv > $(ECO_TRACE)/patched/build.log 2>&1 \
	  || { tail -n 20 $(ECO_TRACE)/patched/build.log; exit 1; }
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(ECO_TRACE)/runs.txt
	test -s $(ECO_TRACE)/runs.txt
	while read -r plusargs; do \
	  name=$$(echo $$plusargs | sed 's/^+//; s/ +/,/g'); \
	  for side in base patched; do \
	    echo "$(ECO_TRACE)/$$side/obj/bench +verilator+seed+1 $$plusargs $(ECO_TRACE_PERIOD) +trace > $(ECO_TRACE)/$$side/$$name.log 2>&1"; \
	  done; \
	done < $(ECO_TRACE)/runs.txt > $(ECO_TRACE)/commands.txt
	xargs -P $(ECO_TRACE_JOBS) -d '\n' -n 1 sh -c < $(ECO_TRACE)/commands.txt || true
	status=0; \
	while read -r plusargs; do \
	  name=$$(echo $$plusargs | sed 's/^+//; s/ +/,/g'); \
	  for side in base patched; do \
	    grep '^TRACE ' $(ECO_TRACE)/$$side/$$name.log > $(ECO_TRACE)/$$side/$$name.trace; \
	    grep -qx 'BENCH PASS' $(ECO_TRACE)/$$side/$$name.log 2>/dev/null \
	      && ! grep -q 'BENCH FAIL' $(ECO_TRACE)/$$side/$$name.log \
	      || { echo "FAIL $$side run $$name did not pass"; status=1; }; \
	  done; \
	  ( $(call eco_compare_traces,$(ECO_TRACE)/base/$$name.trace,$(ECO_TRACE)/patched/$$name.trace) ) \
	    && echo "PASS $$name: $$(wc -l < $(ECO_TRACE)/base/$$name.trace) trace lines equal" || status=1; \
	done < $(ECO_TRACE)/runs.txt; \
	exit $$status

# The comparison must fail on a trace whose first rise of m_axis_tvalid comes
# one cycle late, and on an empty or a missing trace.
ECO_TRACE_SAMPLE := $(ECO_TRACE)/base/test=workload.trace

eco-trace-negative: eco-trace
	rm -rf $(ECO_TRACE)/negative
	mkdir -p $(ECO_TRACE)/negative
	awk '$$2 == "core" && !done { if (seen && $$5 == "1" && last_valid == "0") { cycle = $$3; $$0 = last; $$3 = cycle; done = 1 } \
	  last = $$0; last_valid = $$5; seen = 1 } { print }' $(ECO_TRACE_SAMPLE) > $(ECO_TRACE)/negative/late.trace
	test "$$(diff $(ECO_TRACE_SAMPLE) $(ECO_TRACE)/negative/late.trace | grep -c '^>')" = 1
	: > $(ECO_TRACE)/negative/empty.trace
	for case in late empty missing; do \
	  if ( $(call eco_compare_traces,$(ECO_TRACE_SAMPLE),$(ECO_TRACE)/negative/$$case.trace) ) \
	    > $(ECO_TRACE)/negative/$$case.log 2>&1; then \
	    echo "FAIL the comparison passed on the $$case trace"; exit 1; \
	  fi; \
	  grep -q '^FAIL' $(ECO_TRACE)/negative/$$case.log || { cat $(ECO_TRACE)/negative/$$case.log; exit 1; }; \
	  echo "PASS the comparison fails on the $$case trace: $$(head -n 1 $(ECO_TRACE)/negative/$$case.log)"; \
	done

# NORM FLOOR CASE
# The floor's case files in tests/cases come from the patched generator.
.PHONY: eco-cases

eco-cases: eco-sources
	$(PYTHON) $(ECO_SOURCES)/model/gen_cases.py --case floor

# RESET STATUS RUNS WITHOUT THE RESET FIX
# The two reset status runs are built against release 1.4's RTL, which is the
# patched RTL without eco/rtl_reset.patch, and each must end in BENCH FAIL
# with both of its own failure lines. Sign-off's coverage and mutants checks
# run them on the fixed RTL, where they must pass.
ECO_UNFIXED := $(CURDIR)/build/eco_reset
ECO_UNFIXED_PATCHES := $(filter-out $(ECO_RESET_PATCH),$(ECO_PATCHES))
ECO_UNFIXED_RTL = $(patsubst build/eco/%,$(ECO_UNFIXED)/%,$(ECO_PATCHED_RTL))

# Fails unless run $(1) with seed $(2) fails and prints the lines $(3) and $(4).
define eco_reset_expect_miss
log=$(ECO_UNFIXED)/$(1).log; \
$(ECO_UNFIXED)/obj/bench +verilator+seed+1 +test=$(1) +seed=$(2) $(ECO_TRACE_PERIOD) > $$log 2>&1; \
if grep -qx 'BENCH PASS' $$log; then echo "FAIL $(1) passed without the reset fix"; exit 1; fi; \
grep -q '^BENCH FAIL' $$log || { echo "FAIL $(1) printed no BENCH line:"; tail -n 5 $$log; exit 1; }; \
grep -q '^BENCH FAIL.*$(3)' $$log && grep -q '^BENCH FAIL.*$(4)' $$log \
  || { echo "FAIL $(1) failed for another reason:"; grep '^BENCH FAIL' $$log; exit 1; }; \
echo "PASS $(1) fails without the reset fix:"; grep '^BENCH FAIL' $$log
endef

.PHONY: eco-reset-negative

eco-reset-negative:
	rm -rf $(ECO_UNFIXED)
	mkdir -p $(ECO_UNFIXED)
	cp -r rtl tb model $(ECO_UNFIXED)/
	for patch_file in $(ECO_UNFIXED_PATCHES); do \
	  patch -p1 -s -N -d $(ECO_UNFIXED) < $$patch_file || exit 1; \
	done
	$(ECO_TRACE_VERILATOR) -Mdir $(ECO_UNFIXED)/obj -o bench $(ECO_TRACE_MODELS) $(ECO_UNFIXED_RTL) \
	  $(ECO_UNFIXED)/tb/rockling_qrd_tb.sv > $(ECO_UNFIXED)/build.log 2>&1 \
	  || { tail -n 20 $(ECO_UNFIXED)/build.log; exit 1; }
	$(call eco_reset_expect_miss,status_core_reset,10,CORE_IN_RESET with CONFIG_BUSY set at,first fab cycle that shows CORE_IN_RESET waited)
	$(call eco_reset_expect_miss,status_fab_in_core_reset,11,STATUS not 2 inside a core reset,a write inside a core reset waited)
