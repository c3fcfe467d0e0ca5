# Tests of the reset handling: the bench runs that eco/reset/tb.patch adds,
# and the reset races, which show only in a netlist with a late register
# input. RESET_TEST_RTL selects the RTL, the thrice-patched one by default.
# Included from eco/reset.mk.

# The reset runs, which end with the resets that meet a transfer
RESET_PORT_TESTS = main_reset fab_reset

RESET_TEST_RTL ?= $(RS_RTL_LIST)
RESET_TEST_RTL_FILES = $(shell sed -e 's|//.*||' -e 's|\#.*||' $(RESET_TEST_RTL))
RESET_TEST_DIR ?= build/reset-tests/$(notdir $(patsubst %/rtl/files.f,%,$(RESET_TEST_RTL)))

# Release 1.3's twice-patched copies hold the bench, and the thrice-patched
# copies are made only when they are the RTL under test.
RESET_TEST_SOURCES = $(if $(filter $(RS_RTL_LIST),$(RESET_TEST_RTL)),reset-sources,metal1-sources)

.PHONY: reset-tests reset-ports reset-race

reset-tests: reset-ports reset-race

# A missing RTL list fails the target
define reset-test-list
test -s $(RESET_TEST_RTL) || { echo "$@: no RTL list $(RESET_TEST_RTL)"; exit 1; }
endef

# Bench runs at the ports: release 1.3's bench with the reset patch, on the
# selected RTL
RESET_PORTS_TB := $(RESET_TEST_DIR)/tb/ncs_tb.sv

reset-ports: $(RESET_TEST_SOURCES) $(BENCH_CELLS)
	@$(reset-test-list)
	@rm -rf $(RESET_TEST_DIR)/tb && mkdir -p $(RESET_TEST_DIR)/tb && \
	  cp $(M1_TB)/ncs_tb.sv $(RESET_TEST_DIR)/tb/ && \
	  patch --quiet --forward --no-backup-if-mismatch -r - -d $(RESET_TEST_DIR)/tb -p1 <eco/reset/tb.patch
	@$(MAKE) --no-print-directory BENCH_RTL="$(RESET_TEST_RTL_FILES)" \
	  BENCH_FILES="$(RESET_TEST_RTL_FILES) $(wildcard rtl/models/*.sv) $(BENCH_CELLS) $(RESET_PORTS_TB)" \
	  BENCH_DIR=$(RESET_TEST_DIR)/bench bench BENCH_TESTS="$(RESET_PORT_TESTS)"

# Reset races. The netlist is redone only when the RTL or its script changes.
RACE_DIR = $(RESET_TEST_DIR)/race
RACE_NETLIST = $(RACE_DIR)/ncs_generic.v
RACE_MODELS = $(wildcard rtl/models/*.sv) $(BENCH_CELLS)
RACE_INPUTS = $(RESET_TEST_RTL) $(RESET_TEST_RTL_FILES) $(RACE_MODELS) eco/reset/race/generic.tcl
RACE_TESTS := main_status fab_readback main_report main_command

# The main reset's lead on fab_clk races status_pending and the framers' packet
# counters, and the fabric reset's lead on clk races bit 2 of the sequencer's
# state.
RACE_LATE := u_link.status_pending=status_late u_seq.state[2]=state_late \
  u_link.rpt_left[0]=report_late u_link.cmd_left[0]=command_late

reset-race: $(RESET_TEST_SOURCES) $(BENCH_CELLS)
	@$(reset-test-list)
	@mkdir -p $(RACE_DIR)/logs
	@if [ -f $(RACE_NETLIST) ] && $(STAMP) check $(RACE_DIR)/netlist.stamp $(RACE_INPUTS); then \
	  echo "reset-race: netlist inputs unchanged"; \
	else \
	  rm -f $(RACE_DIR)/netlist.stamp; \
	  RACE_RTL_LIST=$(RESET_TEST_RTL) RACE_NETLIST=$(RACE_NETLIST) RACE_MODELS="$(RACE_MODELS)" TMPDIR=/tmp \
	    yosys -q -l $(RACE_DIR)/generic.log -c eco/reset/race/generic.tcl >/dev/null 2>&1 \
	    || { tail -20 $(RACE_DIR)/generic.log; exit 1; }; \
	  $(STAMP) write $(RACE_DIR)/netlist.stamp $(RACE_INPUTS); \
	fi
	@python3 eco/reset/race/late_input.py $(RACE_NETLIST) $(RACE_DIR)/ncs_late.v \
	  $(addprefix --late ,$(RACE_LATE)) >$(RACE_DIR)/late.log 2>&1 || { cat $(RACE_DIR)/late.log; exit 1; }
	@printf '%s\n' $(RACE_DIR)/ncs_late.v eco/reset/race/race_late.sv eco/reset/race/race_tb.sv \
	  $(RACE_MODELS) >$(RACE_DIR)/files.f
	@failed=""; \
	for test in $(RACE_TESTS); do \
	  log=$(RACE_DIR)/logs/$$test.log; status=0; \
	  $(call race-run,$(RACE_DIR)/files.f,$$test,$$log) || status=$$?; \
	  last=$$(tail -1 $$log); \
	  if [ $$status -eq 0 ] && [ "$$last" = "RACE PASS" ] && ! grep -qE 'RACE FAIL|ERROR|%Error' $$log; \
	  then verdict=pass; else verdict=FAIL; failed="$$failed $$test"; fi; \
	  printf '%-14s %-5s %s\n' $$test $$verdict "$$(sed -n 's/^INFO \([a-z_]*: [0-9]* tries.*\)/\1/p' $$log)"; \
	done; \
	echo "reset-race: $(RESET_TEST_RTL), logs in $(RACE_DIR)/logs"; \
	if [ -n "$$failed" ]; then echo "reset-race: failed:$$failed"; exit 1; fi
