# Release 1.3: spare cells in the tape-out database, and the metal-only ECO on
# them that adds the revision field. Included from the Makefile after
# eco/eco.mk, whose patched copies (release 1.2) these patches start from.

M1 := metal1
M1_DIR := build/$(M1)
M1_RTL := $(M1_DIR)/rtl
M1_TB := $(M1_DIR)/tb
M1_RTL_LIST := $(M1_RTL)/files.f
M1_RTL_FILES = $(patsubst rtl/%,$(M1_RTL)/%,$(RTL_FILES))

# Twice-patched copies: release 1.2's patched RTL and bench with
# eco/metal1/rtl.patch and eco/metal1/tb.patch. A patch that does not apply
# cleanly fails the target.
M1_SRC_INPUTS = $(ECO_SRC_INPUTS) eco/metal1/rtl.patch eco/metal1/tb.patch

.PHONY: metal1-sources
metal1-sources: eco-sources
	@if [ -f $(M1_DIR)/sources.stamp ] && $(STAMP) check $(M1_DIR)/sources.stamp $(M1_SRC_INPUTS); then \
	  echo "metal1-sources: inputs unchanged"; \
	else \
	  rm -rf $(M1_RTL) $(M1_TB) $(M1_DIR)/sources.stamp && mkdir -p $(M1_RTL) $(M1_TB) && \
	  cp $(ECO_RTL)/*.sv $(M1_RTL)/ && \
	  patch --quiet --forward --no-backup-if-mismatch -r - -d $(M1_RTL) -p1 <eco/metal1/rtl.patch && \
	  sed 's|^rtl/|$(M1_RTL)/|' $(RTL_LIST) >$(M1_RTL_LIST) && \
	  cp $(ECO_TB)/ncs_tb.sv $(M1_TB)/ && \
	  { [ ! -s eco/metal1/tb.patch ] || patch --quiet --forward --no-backup-if-mismatch -r - -d $(M1_TB) -p1 <eco/metal1/tb.patch; } && \
	  $(STAMP) write $(M1_DIR)/sources.stamp $(M1_SRC_INPUTS) && \
	  echo "metal1-sources: $(M1_RTL) and $(M1_TB) patched"; \
	fi

# The twice-patched sign-off bench on the twice-patched RTL: every run of
# release 1.2's patched bench
M1_BENCH_MAKE = $(MAKE) --no-print-directory BENCH_RTL="$(M1_RTL_FILES)" \
  BENCH_FILES="$(M1_RTL_FILES) $(wildcard rtl/models/*.sv) $(BENCH_CELLS) $(M1_TB)/ncs_tb.sv" \
  BENCH_DIR=$(M1_DIR)/bench

.PHONY: metal1-bench
metal1-bench: metal1-sources $(BENCH_CELLS)
	@$(M1_BENCH_MAKE) bench BENCH_TESTS="$(ECO_BENCH_TESTS)"

# Synthesis of the twice-patched RTL, the reference of the metal ECO's
# equivalence check
M1_SUBMAKE = $(MAKE) --no-print-directory RTL_LIST=$(M1_RTL_LIST) SYNTH_DIR=$(M1_DIR)/synth

.PHONY: metal1-synth
metal1-synth: metal1-sources
	@$(M1_SUBMAKE) synth

# Tape-out database: spare cells in release 1.2's routed database
# The database that goes to masks must be the released one, so the stage
# starts only when the rebuilt release 1.2 DEF has the checksum of the release
# build.
SPARE_DIR := build/spare
SPARE_START := $(ECO_DIR)/final/$(TOP).odb
SPARE_FLOW = SPARE_START=$(SPARE_START) SPARE_CHECKSUM=eco/release-1.2.sha256 SPARE_CHAINS=$(ECO_DIR)/place/scan_chains \
  $(MAKE) --no-print-directory FLOW_OUT=$(SPARE_DIR) FLOW_NETLIST=$(ECO_DIR)/synth/$(TOP).v

.PHONY: spare-start spare-apply spare-route spare-finish spare-final spare-stage-apply \
  spare-stage-route spare-stage-finish

spare-start: eco-final
	@sha256sum --check --quiet eco/release-1.2.sha256 || \
	  { echo "spare-start: $(ECO_DIR)/final/$(TOP).def is not release 1.2's database"; exit 1; }
	@echo "spare-start: $(ECO_DIR)/final/$(TOP).def is release 1.2's"

spare-apply: spare-start
	@$(SPARE_FLOW) spare-stage-apply

spare-route: spare-apply
	@$(SPARE_FLOW) spare-stage-route

spare-finish: spare-route
	@$(SPARE_FLOW) spare-stage-finish

spare-final: spare-finish
	@$(SPARE_FLOW) eco-stage-gds eco-stage-checks

spare-stage-apply:
	$(call flow-stage,spare-apply,flow/spare_insert.tcl,$(FLOW_RT)/$(TOP).odb,$(SPARE_START) \
	  eco/release-1.2.sha256 $(ECO_DIR)/place/scan_chains.rpt $(ECO_DIR)/place/scan_chains.order $(FLOW_LATE) constraints)

spare-stage-route:
	$(call flow-stage,spare-route,flow/eco.tcl,$(FLOW_RT)/eco.odb,$(FLOW_RT)/$(TOP).odb $(FLOW_LATE) constraints)

spare-stage-finish:
	$(call flow-stage,spare-finish,flow/finish.tcl,$(FLOW_FINAL)/$(TOP).odb,$(FLOW_RT)/eco.odb $(FLOW_LATE) constraints)

# Metal-only ECO on the tape-out database
METAL_START := $(SPARE_DIR)/final/$(TOP).odb
METAL_SPEF := $(SPARE_DIR)/final/$(TOP).spef
METAL_FLOW = METAL_START=$(METAL_START) METAL_SPEF=$(METAL_SPEF) METAL_CHECKSUM=eco/tape-out.sha256 METAL_PKG=$(M1_RTL)/ncs_pkg.sv \
  $(MAKE) --no-print-directory FLOW_OUT=$(M1_DIR) FLOW_NETLIST=$(M1_DIR)/synth/$(TOP).v

.PHONY: metal1-apply metal1-finish metal1-final metal1-stage-apply metal1-stage-finish

# The metal ECO starts only from the tape-out database whose checksum is
# committed, since its base layers are those of the masks.
.PHONY: metal1-start
metal1-start: spare-final
	@sha256sum --check --quiet eco/tape-out.sha256 || \
	  { echo "metal1-start: $(SPARE_DIR)/final/$(TOP).def is not the tape-out database"; exit 1; }
	@echo "metal1-start: $(SPARE_DIR)/final/$(TOP).def is the tape-out database"

metal1-apply: metal1-start metal1-sources
	@$(METAL_FLOW) metal1-stage-apply

metal1-finish: metal1-apply
	@$(METAL_FLOW) metal1-stage-finish

metal1-final: metal1-finish
	@$(METAL_FLOW) eco-stage-gds eco-stage-checks

metal1-stage-apply:
	$(call flow-stage,metal1-apply,flow/metal_eco.tcl,$(FLOW_RT)/eco.odb,$(METAL_START) $(METAL_SPEF) \
	  eco/tape-out.sha256 $(M1_RTL)/ncs_pkg.sv $(FLOW_LATE) constraints)

metal1-stage-finish:
	$(call flow-stage,metal1-finish,flow/finish.tcl,$(FLOW_FINAL)/$(TOP).odb,$(FLOW_RT)/eco.odb $(FLOW_LATE) constraints)

# The project's own checks on a layout of release 1.3: $(call r13-checks,DIR,NAME)
define r13-checks
.PHONY: $(2)-equiv $(2)-place-check $(2)-scan-shift $(2)-reset-xcheck $(2)-signoff

$(2)-place-check: $(2)-final
	@python3 scripts/check_floorplan.py --out $(1) --placed $(1)/final/$(TOP).def \
	  --floorplan $(FLOW_FP)/1_floorplan.def --chains $(ECO_DIR)/place/scan_chains.rpt \
	  >$(1)/final/reports/floorplan.rpt 2>&1; \
	status=$$$$?; grep -v '^ok' $(1)/final/reports/floorplan.rpt | sed 's/^/$(2)-place-check: /'; exit $$$$status

$(2)-scan-shift: $(2)-final
	@$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(1)/final/$(TOP).v \
	  SCAN_CHAINS=$(ECO_DIR)/place/scan_chains.rpt SCAN_OUT=$(1)/scan

$(2)-reset-xcheck: $(2)-final
	@$(MAKE) --no-print-directory reset-xcheck RESET_NETLIST=$(1)/final/$(TOP).v RESET_OUT=$(1)/xcheck

# Each runs even when an earlier one fails
$(2)-signoff: $(2)-final
	@failed=""; \
	for check in $(2)-equiv $(2)-place-check $(2)-scan-shift $(2)-reset-xcheck; do \
	  $(MAKE) --no-print-directory $$$$check || failed="$$$$failed $$$$check"; \
	done; \
	signoff run signoff/$(TOP)_$(2).toml -j $(TOOL_THREADS) || failed="$$$$failed signoff"; \
	if [ -n "$$$$failed" ]; then echo "make $(2)-signoff: failed:$$$$failed"; exit 1; fi
endef

$(eval $(call r13-checks,$(SPARE_DIR),spare))
$(eval $(call r13-checks,$(M1_DIR),metal1))

# Equivalence: the tape-out database with release 1.2's patched RTL, the metal
# ECO with the twice-patched RTL, each synthesized afresh
spare-equiv: spare-final
	@$(ECO_SUBMAKE) equiv EQ_NETLIST=$(SPARE_DIR)/final/$(TOP).v EQ_WORK=$(realpath build)/spare/equiv

metal1-equiv: metal1-final
	@$(M1_SUBMAKE) equiv EQ_NETLIST=$(M1_DIR)/final/$(TOP).v EQ_WORK=$(realpath build)/$(M1)/equiv

# Hand-off views of release 1.3, from the metal ECO's layout
.PHONY: views
views: metal1-final
	@$(METAL_FLOW) views-all VIEWS_AFTER= VIEWS_AFTER_GDS=

# Sign-off function checks of the metal ECO's configuration that need only
# the sources: the twice-patched bench, coverage and mutants
.PHONY: metal1-function
metal1-function: metal1-sources
	signoff run signoff/$(TOP)_metal1.toml --only lock,design,bench,coverage,mutants --out build/signoff/metal1-function

# The reset-to-port check on release 1.3's tape-out layout, whose ready and
# valid ports have synchronous resets: it must find no path and fail
.PHONY: reset-timing-1.3
reset-timing-1.3: metal1-final
	@if $(MAKE) --no-print-directory FLOW_OUT=$(M1_DIR) FLOW_NETLIST=$(M1_DIR)/synth/$(TOP).v reset-timing RESET_TIMING_AFTER=; then \
	  echo "reset-timing-1.3: the check passed release 1.3's layout, which has no reset path to these ports"; exit 1; \
	fi
	@echo "reset-timing-1.3: the check failed on release 1.3's layout, as it must"
