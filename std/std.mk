# Release 1.7: the 1.125 GHz block in release 1.3's outline and pins
# (configuration ncs_std), implemented from synthesis on with the thrice-patched
# RTL. It takes the place of release 1.3's tape-out database and metal ECO,
# which make still builds as the reference of the frozen tables. Included from
# the Makefile after eco/reset.mk.

STD := std
STD_DIR := build/$(STD)

# Inputs
# One make with every input of the configuration: its RTL, settings and pin
# file, and its build folder. The constraints are release 1.3's.
STD_VARS = RTL_LIST=$(RS_RTL_LIST) SYNTH_DIR=$(STD_DIR)/synth \
  FLOW_NETLIST=$(STD_DIR)/synth/$(TOP).v FLOW_GRADE=std/settings.tcl FLOW_EXTRA="fast/pins.csv"
STD_MAKE = $(MAKE) --no-print-directory $(STD_VARS) FLOW_OUT=$(STD_DIR)

# Synthesis and layout up to the routed, finished database without spares
.PHONY: std-synth std-place std-cts std-route-global std-route std-base

std-synth: reset-sources
	@$(STD_MAKE) synth

std-place: reset-sources
	@$(STD_MAKE) place

std-cts: reset-sources
	@$(STD_MAKE) cts

std-route-global: reset-sources
	@$(STD_MAKE) route-global

std-route: reset-sources
	@$(STD_MAKE) route

std-base: reset-sources
	@$(STD_MAKE) final

# Spare cells in the block's own database, the tape-out database
-include std/spare.mk
ifeq ($(wildcard std/spare.mk),)
STD_TAPEOUT := $(STD_DIR)
.PHONY: std-final
std-final: std-base
endif

# Checks before routing, as CI runs them: the placed netlist against the RTL,
# and sign-off's constraint and tap checks on the placed layout
.PHONY: std-place-equiv std-early

std-place-equiv: std-place
	@$(STD_MAKE) equiv EQ_NETLIST=$(STD_DIR)/place/$(TOP).v EQ_WORK=$(realpath build)/$(STD)/equiv_place

std-early: std-place
	signoff run signoff/$(TOP)_std.toml --early $(STD_DIR)/place/$(TOP).def --out build/signoff/std-early -j $(TOOL_THREADS)

# The project's own checks on the tape-out database
.PHONY: std-checksum std-equiv std-place-check std-scan-shift std-reset-xcheck std-reset-timing std-signoff std-function

# The block's tape-out database must rebuild to the checksum of its release
# build, which is also the start of any later metal ECO on it
std-checksum: std-final
	@sha256sum --check --quiet std/tape-out.sha256 || \
	  { echo "std-checksum: $(STD_TAPEOUT)/final/$(TOP).def is not the block's released tape-out database"; exit 1; }
	@echo "std-checksum: $(STD_TAPEOUT)/final/$(TOP).def is the block's released tape-out database"

std-equiv: std-final
	@$(STD_MAKE) equiv EQ_NETLIST=$(STD_TAPEOUT)/final/$(TOP).v EQ_WORK=$(realpath build)/$(STD)/equiv

std-place-check: std-final
	@python3 scripts/check_floorplan.py --out $(STD_TAPEOUT) --placed $(STD_TAPEOUT)/final/$(TOP).def \
	  --floorplan $(STD_DIR)/floorplan/1_floorplan.def --chains $(STD_DIR)/place/scan_chains.rpt \
	  >$(STD_TAPEOUT)/final/reports/floorplan.rpt 2>&1; \
	status=$$?; grep -v '^ok' $(STD_TAPEOUT)/final/reports/floorplan.rpt | sed 's/^/std-place-check: /'; exit $$status

std-scan-shift: std-final
	@$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(STD_TAPEOUT)/final/$(TOP).v \
	  SCAN_CHAINS=$(STD_DIR)/place/scan_chains.rpt SCAN_OUT=$(STD_DIR)/scan

std-reset-xcheck: std-final
	@$(MAKE) --no-print-directory reset-xcheck RESET_NETLIST=$(STD_TAPEOUT)/final/$(TOP).v RESET_OUT=$(STD_DIR)/xcheck

# Each port reset to the ready and valid ports within 800 ps, port to port,
# on the tape-out database at both corners
std-reset-timing: std-final
	@$(MAKE) --no-print-directory $(STD_VARS) FLOW_OUT=$(STD_TAPEOUT) reset-timing RESET_TIMING_AFTER=

# Each runs even when an earlier one fails
std-signoff: std-final metal1-final
	@failed=""; \
	for check in std-checksum std-equiv std-place-check std-scan-shift std-reset-xcheck std-reset-timing; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	signoff run signoff/$(TOP)_std.toml -j $(TOOL_THREADS) || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "make std-signoff: failed:$$failed"; exit 1; fi

std-function: reset-sources
	signoff run signoff/$(TOP)_std.toml --only lock,design,bench,coverage,mutants --out build/signoff/std-function

# Hand-off views, from the tape-out database. The abstract and the pin file
# must equal release 1.3's, so that the top takes either in the same place.
.PHONY: std-views
std-views: std-final views
	@$(MAKE) --no-print-directory $(STD_VARS) FLOW_OUT=$(STD_TAPEOUT) views-all VIEWS_AFTER= VIEWS_AFTER_GDS=
	@for view in $(TOP).lef $(TOP)_pins.csv; do \
	  cmp -s $(STD_TAPEOUT)/views/$$view $(M1_DIR)/views/$$view || \
	    { echo "std-views: $$view differs from release 1.3's"; exit 1; }; \
	  echo "std-views: $$view equals release 1.3's"; \
	done
