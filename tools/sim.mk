# Top-level testbench in Verilator (sign-off runs) and Poppy (four-state runs)

VERILATOR ?= verilator
POPPY ?= poppy

BENCH_TOP := ncs_tb
BENCH_DUT := ncs
BENCH_DIR := build/tb
BENCH_BIN := $(BENCH_DIR)/obj/$(BENCH_TOP)
BENCH_PERIOD_NS ?= 0.8889
BENCH_TESTS ?= workload timings extremes gain3db threshold collisions backpressure main_reset fab_reset weak
BENCH_ALLONES_TESTS ?= workload main_reset

BENCH_RTL = $(shell sed -e 's|//.*||' -e 's|\#.*||' rtl/files.f)
BENCH_CELLS := build/sim/asap7_cells.v
BENCH_FILES = $(BENCH_RTL) $(wildcard rtl/models/*.sv) $(BENCH_CELLS) $(wildcard tb/*.sv)

.PHONY: bench bench-run bench-build bench-poppy bench-allones

$(BENCH_CELLS): scripts/sim_cells.sh
	scripts/sim_cells.sh

# Warnings are reported in the build log and stop nothing, as in sign-off.
$(BENCH_BIN): $(BENCH_FILES) rtl/files.f
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(TOOL_THREADS) \
	  --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) \
	  $(BENCH_FILES) >$(BENCH_DIR)/build.log 2>&1 || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

bench-build: $(BENCH_BIN)

# A run passes when its last line of its own is BENCH PASS, with no BENCH FAIL
# or error before it. Verilator's closing report lines begin with "- ".
define bench-judge
log=$(BENCH_DIR)/logs/$$test.log; \
last=$$(grep -v '^- ' $$log | tail -1); \
if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|ERROR' $$log; \
then verdict=pass; else verdict=FAIL; failed="$$failed $$test"; fi; \
cycles=$$(sed -n 's/^INFO .*: \([0-9]*\) clk cycles.*/\1/p' $$log | tail -1); \
printf '%-22s %-5s %7.2f s %9s clk cycles %9s cycles/s\n' $$test $$verdict $$seconds "$${cycles:-?}" \
  "$$(awk -v c=$${cycles:-0} -v s=$$seconds 'BEGIN { if (s > 0) printf "%.0f", c / s; else print "?" }')"
endef

bench: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/logs
	@failed=""; total_start=$$(date +%s.%N); \
	for test in $(BENCH_TESTS); do \
	  start=$$(date +%s.%N); status=0; \
	  $(BENCH_BIN) +test=$$test +period_ns=$(BENCH_PERIOD_NS) >$(BENCH_DIR)/logs/$$test.log 2>&1 || status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  $(bench-judge); \
	done; \
	echo "bench: $$(echo "$$(date +%s.%N) - $$total_start" | bc) s for all runs, logs in $(BENCH_DIR)/logs"; \
	sed -n 's/^FIGURE /bench: figure /p' $(BENCH_DIR)/logs/workload.log 2>/dev/null; \
	if [ -n "$$failed" ]; then echo "bench: failed:$$failed"; exit 1; fi

# Unit testbenches. A bench passes only when its last line of its own is
# "NAME PASS", with no error or FAIL in its log.
UNIT_DIR = $(BENCH_DIR)/unit
UNIT_BENCHES := search_tb cancel_tb link_tb window_tb
UNIT_SEARCH_DATA = $(UNIT_DIR)/search_data
UNIT_CANCEL_DATA = $(UNIT_DIR)/cancel_data

.PHONY: unit

$(UNIT_DIR)/%/bench: tb/unit/%.sv $(BENCH_RTL) $(wildcard rtl/models/*.sv) $(BENCH_CELLS) rtl/files.f
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(TOOL_THREADS) \
	  $(if $(filter search_tb,$*),-GLAGS=$(LAGS)) \
	  --top-module $* --Mdir $(@D) -o bench \
	  $(BENCH_RTL) $(wildcard rtl/models/*.sv) $(BENCH_CELLS) tb/unit/$*.sv \
	  >$(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

$(UNIT_SEARCH_DATA)/count.hex: tb/unit/search_tb.py $(wildcard model/*.py) $(wildcard tests/cases/*/window*.hex)
	python3 tb/unit/search_tb.py $(@D)

$(UNIT_CANCEL_DATA)/params.hex: tb/unit/cancel_tb.py $(wildcard model/*.py)
	python3 tb/unit/cancel_tb.py $(@D)

define unit-run
start=$$(date +%s.%N); status=0; \
$(UNIT_DIR)/$(1)/bench $(2) >$(UNIT_DIR)/logs/$(1).log 2>&1 || status=$$?; \
seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
log=$(UNIT_DIR)/logs/$(1).log; \
last=$$(grep -v '^- ' $$log | tail -1); \
if [ $$status -eq 0 ] && [ "$$last" = "$(1) PASS" ] && ! grep -qE '%Error|%Fatal|ERROR|FAIL' $$log; \
then verdict=pass; else verdict=FAIL; failed="$$failed $(1)"; fi; \
printf '%-10s %-5s %6.2f s  %s\n' $(1) $$verdict $$seconds "$$(grep -v '^- ' $$log | grep -E '^$(1): [0-9]+ passed' | tail -1)";
endef

unit: $(UNIT_BENCHES:%=$(UNIT_DIR)/%/bench) $(UNIT_SEARCH_DATA)/count.hex $(UNIT_CANCEL_DATA)/params.hex
	@mkdir -p $(UNIT_DIR)/logs
	@failed=""; \
	$(call unit-run,search_tb,+data=$(UNIT_SEARCH_DATA)) \
	$(call unit-run,cancel_tb,+data=$(UNIT_CANCEL_DATA) +cases=$$(grep -c . $(UNIT_CANCEL_DATA)/params.hex)) \
	$(call unit-run,link_tb,) \
	$(call unit-run,window_tb,) \
	if [ -n "$$failed" ]; then echo "unit: failed:$$failed, logs in $(UNIT_DIR)/logs"; exit 1; fi

bench-run: $(BENCH_BIN)
	@test -n "$(TEST)" || { echo "bench-run: give TEST=name, one of $(BENCH_TESTS)"; exit 1; }
	$(BENCH_BIN) +test=$(TEST) +period_ns=$(BENCH_PERIOD_NS) $(PLUSARGS)

# Poppy runs of the bench, four-state from X, and with every register, latch
# and memory of the design at all ones until reset acts
define poppy-runs
@mkdir -p $(BENCH_DIR)/logs
@failed=""; \
for test in $(2); do \
  start=$$(date +%s.%N); status=0; \
  $(POPPY) sim $(BENCH_RTL) rtl/models/*.sv $(BENCH_CELLS) tb/ncs_tb.sv --top $(BENCH_TOP) --timescale 1ns/1ps \
    $(3) +test=$$test +period_ns=$(BENCH_PERIOD_NS) >$(BENCH_DIR)/logs/$(1)_$$test.log 2>&1 || status=$$?; \
  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
  test=$(1)_$$test; $(bench-judge); \
  grep -h '^INFO outputs at the first clk edge' $(BENCH_DIR)/logs/$$test.log; \
done; \
if [ -n "$$failed" ]; then echo "$(1): failed:$$failed"; exit 1; fi
endef

bench-poppy: $(BENCH_CELLS)
	$(call poppy-runs,poppy,$(BENCH_TESTS),)

bench-allones: $(BENCH_CELLS)
	$(call poppy-runs,allones,$(BENCH_ALLONES_TESTS),--two-state=1 --two-state-module $(BENCH_DUT))
