# Release 1.7: the reset handling of the link and the capture, a third set of
# patches on release 1.3's twice-patched RTL and bench. Every layout that the
# project delivers is built from these sources. Included from the Makefile
# after eco/release13.mk.

RS := reset
RS_DIR := build/$(RS)
RS_RTL := $(RS_DIR)/rtl
RS_TB := $(RS_DIR)/tb
RS_RTL_LIST := $(RS_RTL)/files.f
RS_RTL_FILES = $(patsubst rtl/%,$(RS_RTL)/%,$(RTL_FILES))

# Thrice-patched copies. A patch that does not apply cleanly fails the target.
RS_SRC_INPUTS = $(M1_SRC_INPUTS) eco/reset/rtl.patch eco/reset/tb.patch

.PHONY: reset-sources
reset-sources: metal1-sources
	@if [ -f $(RS_DIR)/sources.stamp ] && $(STAMP) check $(RS_DIR)/sources.stamp $(RS_SRC_INPUTS); then \
	  echo "reset-sources: inputs unchanged"; \
	else \
	  rm -rf $(RS_RTL) $(RS_TB) $(RS_DIR)/sources.stamp && mkdir -p $(RS_RTL) $(RS_TB) && \
	  cp $(M1_RTL)/*.sv $(RS_RTL)/ && \
	  patch --quiet --forward --no-backup-if-mismatch -r - -d $(RS_RTL) -p1 <eco/reset/rtl.patch && \
	  sed 's|^rtl/|$(RS_RTL)/|' $(RTL_LIST) >$(RS_RTL_LIST) && \
	  cp $(M1_TB)/ncs_tb.sv $(RS_TB)/ && \
	  { [ ! -s eco/reset/tb.patch ] || patch --quiet --forward --no-backup-if-mismatch -r - -d $(RS_TB) -p1 <eco/reset/tb.patch; } && \
	  $(STAMP) write $(RS_DIR)/sources.stamp $(RS_SRC_INPUTS) && \
	  echo "reset-sources: $(RS_RTL) and $(RS_TB) patched"; \
	fi

# The thrice-patched bench on the thrice-patched RTL: release 1.3's runs, of
# which the bench patch extends the two reset runs
RS_BENCH_TESTS ?= $(ECO_BENCH_TESTS)
RS_BENCH_MAKE = $(MAKE) --no-print-directory BENCH_RTL="$(RS_RTL_FILES)" \
  BENCH_FILES="$(RS_RTL_FILES) $(wildcard rtl/models/*.sv) $(BENCH_CELLS) $(RS_TB)/ncs_tb.sv" \
  BENCH_DIR=$(RS_DIR)/bench

.PHONY: reset-bench
reset-bench: reset-sources $(BENCH_CELLS)
	@$(RS_BENCH_MAKE) bench BENCH_TESTS="$(RS_BENCH_TESTS)"

include eco/reset/tests.mk
