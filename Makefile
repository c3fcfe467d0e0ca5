# Gannett-NCS build

TOP := ncs
LAGS ?= 4
BUILD := build/$(TOP)
STAMP := python3 scripts/stamp.py

RTL_LIST := rtl/files.f
RTL_FILES = $(shell sed -e 's|//.*||' -e 's|#.*||' $(RTL_LIST))

SYNTH_DIR := $(BUILD)/synth
SYNTH_SDC := constraints/flow.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
PLACED_NETLIST := $(BUILD)/place/$(TOP).v

.DEFAULT_GOAL := ci

include $(wildcard tools/*.mk)
include flow/flow.mk
include eco/eco.mk
include eco/release13.mk
include eco/reset.mk
include std/std.mk
include fast/fast.mk
include compact/compact.mk
include wide/wide.mk

.PHONY: ci synth equiv early

ci: model-check unit function eco-unit std-function reset-race bench-allones wide-bench wide-unit wide-place wide-place-equiv wide-early

# Model tests, and the generated tables and cases against their generators
.PHONY: model-check function
model-check:
	python3 -m pytest -q model
	python3 model/gen_tables.py --check
	python3 model/gen_cases.py --check

# Sign-off function checks that need only the sources: bench, coverage, mutants
function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff/function

# Synthesis
# A speed grade adds its own constraints as SYNTH_EXTRA; empty otherwise
SYNTH_EXTRA ?=
SYNTH_INPUTS = $(RTL_LIST) $(RTL_FILES) tools/synth.tcl constraints LAGS=$(LAGS) SYNTH=$(SYNTH) $(SYNTH_EXTRA)

synth:
	@mkdir -p $(SYNTH_DIR)
	@if [ -f $(SYNTH_NETLIST) ] && $(STAMP) check $(SYNTH_DIR)/stamp $(SYNTH_INPUTS); then \
	  echo "synth: inputs unchanged"; \
	else \
	  rm -f $(SYNTH_DIR)/stamp; \
	  $(synth-run); \
	  cp $(SYNTH_SDC) $(SYNTH_DIR)/$(TOP).sdc && \
	  $(STAMP) write $(SYNTH_DIR)/stamp $(SYNTH_INPUTS); \
	fi
	@sed -n 's/^Note: \[FLOW-040\] /synth: /p' $(SYNTH_DIR)/synth.log

# Equivalence of the last netlist with the RTL
EQ_NETLIST ?= $(if $(wildcard $(PLACED_NETLIST)),$(PLACED_NETLIST),$(SYNTH_NETLIST))
EQ_WORK ?= $(realpath build)/$(TOP)/equiv
EQ_INPUTS = $(RTL_LIST) $(RTL_FILES) $(EQ_NETLIST) $(SYNTH_DIR)/stages tools/equiv_job.yaml.in tools/drop_ports.py LAGS=$(LAGS)

EQ_BEFORE = $(if $(filter $(PLACED_NETLIST),$(EQ_NETLIST)),place,synth)

equiv: $(EQ_BEFORE)
	@if $(STAMP) check $(EQ_WORK)/stamp $(EQ_INPUTS); then \
	  echo "equiv: inputs unchanged since the last pass"; \
	else \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equiv-now; \
	fi

.PHONY: equiv-now
equiv-now:
	@$(equiv-run)
	@$(STAMP) write $(EQ_WORK)/stamp $(EQ_INPUTS)

# Constraints and taps of the placed layout
early: place
	signoff run signoff/$(TOP).toml --early $(BUILD)/place/$(TOP).def --out build/signoff/early -j $(TOOL_THREADS)

# Whole sign-off of release 1.7: the four delivered layouts, each built from
# synthesis on with the thrice-patched RTL (the 1.125 GHz block, the 1.25 GHz
# grade, the compact and the wide-window derivatives), each with the project's
# own checks and every check of signoff. Release 1.3's layouts are built too,
# as the reference of the frozen tables, and are not signed off here. The
# chains of layouts are built side by side, each at the flow's pinned thread
# count. Each sign-off is run even when an earlier one fails, and the target
# fails if any did. Releases 1.1 and 1.2 are signed off by signoff-1.2, as at
# their tags.
.PHONY: signoff signoff-1.2 signoff-layouts
signoff-layouts: reset-sources
	@$(MAKE) --no-print-directory -j4 metal1-final std-final fast-final compact-final wide-final

signoff: signoff-layouts
	@failed=""; \
	$(MAKE) --no-print-directory std-signoff || failed="$$failed std-signoff"; \
	$(MAKE) --no-print-directory fast-signoff || failed="$$failed fast-signoff"; \
	$(MAKE) --no-print-directory compact-signoff || failed="$$failed compact-signoff"; \
	$(MAKE) --no-print-directory wide-signoff || failed="$$failed wide-signoff"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every configuration passed"

signoff-1.2: final
	@failed=""; \
	for check in final-checks place-check scan-shift reset-xcheck; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	signoff run signoff/$(TOP).toml -j $(TOOL_THREADS) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory eco-signoff || failed="$$failed eco-signoff"; \
	if [ -n "$$failed" ]; then echo "make signoff-1.2: failed:$$failed"; exit 1; fi
