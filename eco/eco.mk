# Release 1.2: the ABORT command, made as patches on release 1.1's frozen RTL
# and sign-off bench, and as a functional ECO on release 1.1's routed database.
# Included from the Makefile, after the flow's make files.

ECO := eco1
ECO_DIR := build/$(ECO)
ECO_RTL := $(ECO_DIR)/rtl
ECO_TB := $(ECO_DIR)/tb
ECO_RTL_LIST := $(ECO_RTL)/files.f
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_RTL)/%,$(RTL_FILES))

.PHONY: eco-sources

# Patched copies: rtl/ with eco/rtl.patch, and the sign-off bench with
# eco/tb.patch. A patch that does not apply cleanly fails the target.
ECO_SRC_INPUTS = $(RTL_LIST) $(RTL_FILES) tb/ncs_tb.sv eco/rtl.patch eco/tb.patch

eco-sources:
	@if [ -f $(ECO_DIR)/sources.stamp ] && $(STAMP) check $(ECO_DIR)/sources.stamp $(ECO_SRC_INPUTS); then \
	  echo "eco-sources: inputs unchanged"; \
	else \
	  rm -rf $(ECO_RTL) $(ECO_TB) $(ECO_DIR)/sources.stamp && mkdir -p $(ECO_RTL) $(ECO_TB) && \
	  cp $(RTL_FILES) $(ECO_RTL)/ && \
	  patch --quiet --forward --no-backup-if-mismatch -r - -d $(ECO_RTL) -p1 <eco/rtl.patch && \
	  sed 's|^rtl/|$(ECO_RTL)/|' $(RTL_LIST) >$(ECO_RTL_LIST) && \
	  cp tb/ncs_tb.sv $(ECO_TB)/ && \
	  { [ ! -s eco/tb.patch ] || patch --quiet --forward --no-backup-if-mismatch -r - -d $(ECO_TB) -p1 <eco/tb.patch; } && \
	  $(STAMP) write $(ECO_DIR)/sources.stamp $(ECO_SRC_INPUTS) && \
	  echo "eco-sources: $(ECO_RTL) and $(ECO_TB) patched"; \
	fi

# The patched sign-off bench on the patched RTL, in the simulator that the
# sign-off runs use: release 1.1's runs, and the runs that the patch adds
ECO_BENCH_TESTS ?= $(BENCH_TESTS) $(ECO_NEW_TESTS)
ECO_NEW_TESTS ?= abort abort_resets
ECO_BENCH_MAKE = $(MAKE) --no-print-directory BENCH_RTL="$(ECO_RTL_FILES)" \
  BENCH_FILES="$(ECO_RTL_FILES) $(wildcard rtl/models/*.sv) $(BENCH_CELLS) $(ECO_TB)/ncs_tb.sv" \
  BENCH_DIR=$(ECO_DIR)/bench

.PHONY: eco-bench
eco-bench: eco-sources $(BENCH_CELLS)
	@$(ECO_BENCH_MAKE) bench BENCH_TESTS="$(ECO_BENCH_TESTS)"

# Synthesis of the patched RTL, the reference of the ECO's equivalence check
ECO_SUBMAKE = $(MAKE) --no-print-directory RTL_LIST=$(ECO_RTL_LIST) SYNTH_DIR=$(ECO_DIR)/synth

.PHONY: eco-synth
eco-synth: eco-sources
	@$(ECO_SUBMAKE) synth

# Patch logic in cells: added in front of the changed registers of release
# 1.1's routed netlist
ECO_PATCH := $(ECO_DIR)/patch/abort_patch.v
ECO_PATCH_TCL := $(ECO_DIR)/patch/abort_patch.tcl

.PHONY: eco-patch
eco-patch:
	@mkdir -p $(ECO_DIR)/patch
	@if [ -f $(ECO_PATCH_TCL) ] && $(STAMP) check $(ECO_PATCH_TCL).stamp eco/abort_patch.sv scripts/eco_patch.py tools/eco.mk; then \
	  echo "eco-patch: inputs unchanged"; \
	else \
	  rm -f $(ECO_PATCH_TCL).stamp; \
	  $(call eco-patch-synth,ncs_abort_patch,eco/abort_patch.sv,$(ECO_PATCH)); \
	  python3 scripts/eco_patch.py $(ECO_PATCH) ncs_abort_patch $(ECO_PATCH_TCL) && \
	  $(STAMP) write $(ECO_PATCH_TCL).stamp eco/abort_patch.sv scripts/eco_patch.py tools/eco.mk; \
	fi

# Layout
# The ECO's stages run in a make of their own with FLOW_OUT at $(ECO_DIR), so
# that they read and write there and never reach release 1.1's stages.
ECO_START := $(BUILD)/final/$(TOP).odb
ECO_FLOW = ECO_START=$(ECO_START) ECO_PATCH_TCL=$(ECO_PATCH_TCL) ECO_SYNTH=$(ECO_DIR)/synth/$(TOP).v \
  ECO_CHAINS=$(BUILD)/place/scan_chains \
  $(MAKE) --no-print-directory FLOW_OUT=$(ECO_DIR) FLOW_NETLIST=$(ECO_DIR)/synth/$(TOP).v

.PHONY: eco-apply eco-route eco-finish eco-final eco-stage-apply eco-stage-route eco-stage-finish \
  eco-stage-gds eco-stage-checks

eco-apply: finish eco-synth eco-patch
	@$(ECO_FLOW) eco-stage-apply

eco-route: eco-apply
	@$(ECO_FLOW) eco-stage-route

eco-finish: eco-route
	@$(ECO_FLOW) eco-stage-finish

eco-final: eco-finish
	@$(ECO_FLOW) eco-stage-gds eco-stage-checks

eco-stage-apply:
	$(call flow-stage,eco-apply,flow/eco_apply.tcl,$(FLOW_RT)/$(TOP).odb,$(ECO_START) $(ECO_PATCH_TCL) \
	  $(ECO_DIR)/synth/$(TOP).v $(BUILD)/place/scan_chains.rpt $(BUILD)/place/scan_chains.order $(FLOW_LATE) constraints)

eco-stage-route:
	$(call flow-stage,eco-route,flow/eco.tcl,$(FLOW_RT)/eco.odb,$(FLOW_RT)/$(TOP).odb $(FLOW_LATE) constraints)

eco-stage-finish:
	$(call flow-stage,eco-finish,flow/finish.tcl,$(FLOW_FINAL)/$(TOP).odb,$(FLOW_RT)/eco.odb $(FLOW_LATE) constraints)

eco-stage-gds:
	$(call flow-check,eco-gds,$(GDS_MERGE),$(FLOW_FINAL)/reports/gds.rpt,$(FLOW_FINAL)/$(TOP).def scripts/gds_merge.py)

eco-stage-checks:
	$(call flow-check,eco-clock-check,$(CLOCK_CHECK),$(FLOW_FINAL)/reports/clock.rpt,$(FLOW_FINAL)/$(TOP).odb $(FLOW_FINAL)/$(TOP).spef scripts/clock_check.tcl $(FLOW_LATE) constraints)
	$(call flow-check,eco-vt-share,$(VT_SHARE),$(FLOW_FINAL)/reports/vt_share.rpt,$(FLOW_FINAL)/$(TOP).def scripts/vt_share.py VT_SHARE_OPTIONS=$(subst $(space),:,$(VT_SHARE_OPTIONS)))

# The project's own checks on the ECO's layout
.PHONY: eco-equiv eco-place-check eco-scan-shift eco-reset-xcheck eco-signoff

eco-equiv: eco-final
	@$(ECO_SUBMAKE) equiv EQ_NETLIST=$(ECO_DIR)/final/$(TOP).v EQ_WORK=$(realpath build)/$(ECO)/equiv

eco-place-check: eco-final
	@python3 scripts/check_floorplan.py --out $(ECO_DIR) --placed $(ECO_DIR)/final/$(TOP).def \
	  --floorplan $(FLOW_FP)/1_floorplan.def --chains $(ECO_DIR)/place/scan_chains.rpt \
	  >$(ECO_DIR)/final/reports/floorplan.rpt 2>&1; \
	status=$$?; grep -v '^ok' $(ECO_DIR)/final/reports/floorplan.rpt | sed 's/^/eco-place-check: /'; exit $$status

eco-scan-shift: eco-final
	@$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_DIR)/final/$(TOP).v \
	  SCAN_CHAINS=$(ECO_DIR)/place/scan_chains.rpt SCAN_OUT=$(ECO_DIR)/scan

eco-reset-xcheck: eco-final
	@$(MAKE) --no-print-directory reset-xcheck RESET_NETLIST=$(ECO_DIR)/final/$(TOP).v RESET_OUT=$(ECO_DIR)/xcheck

# Sign-off of the ECO: the project's checks, then every check of signoff with
# its own configuration. Each runs even when an earlier one fails.
eco-signoff: eco-final
	@failed=""; \
	for check in eco-equiv eco-place-check eco-scan-shift eco-reset-xcheck; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	signoff run signoff/$(TOP)_$(ECO).toml -j $(TOOL_THREADS) || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "make eco-signoff: failed:$$failed"; exit 1; fi

# Hand-off views of release 1.2, from the ECO's layout
.PHONY: views-1.2
views-1.2: eco-final
	@$(ECO_FLOW) views-all VIEWS_AFTER= VIEWS_AFTER_GDS=

# Unit bench of the sequencer's and capture's ABORT changes. It compares the
# patched units with release 1.1's, renamed, on streams without ABORT.
ECO_UNIT_DIR := $(ECO_DIR)/unit
ECO_UNIT_OLD := $(ECO_UNIT_DIR)/ncs_seq_v11.sv $(ECO_UNIT_DIR)/ncs_capture_v11.sv

.PHONY: eco-unit
$(ECO_UNIT_DIR)/%_v11.sv: rtl/%.sv
	@mkdir -p $(@D)
	sed 's/^module $*$$/module $*_v11/' $< >$@

$(ECO_UNIT_DIR)/abort_tb/bench: eco/unit/abort_tb.sv $(ECO_UNIT_OLD) $(ECO_DIR)/sources.stamp $(BENCH_CELLS)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(TOOL_THREADS) \
	  --top-module abort_tb --Mdir $(@D) -o bench \
	  $(ECO_RTL_FILES) $(wildcard rtl/models/*.sv) $(BENCH_CELLS) $(ECO_UNIT_OLD) eco/unit/abort_tb.sv \
	  >$(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

eco-unit: UNIT_DIR = $(ECO_UNIT_DIR)
eco-unit: eco-sources
	@$(MAKE) --no-print-directory $(ECO_UNIT_DIR)/abort_tb/bench
	@mkdir -p $(ECO_UNIT_DIR)/logs
	@failed=""; \
	$(call unit-run,abort_tb,) \
	if [ -n "$$failed" ]; then echo "eco-unit: failed:$$failed, log in $(ECO_UNIT_DIR)/logs"; exit 1; fi

# Sign-off function checks of the ECO's configuration that need only the
# sources: the patched bench, coverage and mutants on the patched RTL
.PHONY: eco-function
eco-function: eco-sources
	signoff run signoff/$(TOP)_$(ECO).toml --only lock,design,bench,coverage,mutants --out build/signoff/eco-function
