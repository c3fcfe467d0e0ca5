# Sources of the wide-window derivative: release 1.7's thrice-patched RTL with
# the derivative's own units in place of the ones they replace. Included from
# wide/wide.mk.

WIDE_RTL := $(WIDE_DIR)/rtl
WIDE_RTL_LIST := $(WIDE_RTL)/files.f
WIDE_UNITS = $(wildcard wide/rtl/*.sv)
WIDE_MODELS = wide/rtl/models/fakeram_256x128.sv rtl/models/fakeram7_256x32.sv

# Each set is two 256x128 macros, so the 256x64 wrapper drops out of the list.
WIDE_RTL_FILES = $(patsubst rtl/%,$(WIDE_RTL)/%,$(subst rtl/ncs_sram_256x64.sv,rtl/ncs_sram_256x128.sv,$(RTL_FILES)))
WIDE_SRC_INPUTS = $(RS_SRC_INPUTS) $(WIDE_UNITS) wide/sources.mk

.PHONY: wide-sources
# Both lanes of a macro must share a row in every aligner request, which
# holds when each group of lags starts on a multiple of 4 samples: at LAGS 2
# the aligner would split a macro over two rows (review, DR-71).
wide-sources: reset-sources
	@case "$(LAGS)" in 4|8) ;; *) echo "wide-sources: the derivative's window needs LAGS 4 or 8, not $(LAGS)"; exit 1;; esac
	@if [ -f $(WIDE_DIR)/sources.stamp ] && $(STAMP) check $(WIDE_DIR)/sources.stamp $(WIDE_SRC_INPUTS); then \
	  echo "wide-sources: inputs unchanged"; \
	else \
	  rm -rf $(WIDE_RTL) $(WIDE_DIR)/sources.stamp && mkdir -p $(WIDE_RTL) && \
	  cp $(RS_RTL)/*.sv $(WIDE_RTL)/ && \
	  rm $(WIDE_RTL)/ncs_sram_256x64.sv && \
	  cp $(WIDE_UNITS) $(WIDE_RTL)/ && \
	  sed -e 's|^rtl/ncs_sram_256x64\.sv$$|rtl/ncs_sram_256x128.sv|' -e 's|^rtl/|$(WIDE_RTL)/|' \
	    $(RTL_LIST) >$(WIDE_RTL_LIST) && \
	  $(STAMP) write $(WIDE_DIR)/sources.stamp $(WIDE_SRC_INPUTS) && \
	  echo "wide-sources: $(WIDE_RTL) written"; \
	fi

# The thrice-patched sign-off bench, unchanged, on the derivative's RTL: every
# run of release 1.7's bench
WIDE_BENCH_MAKE = $(MAKE) --no-print-directory BENCH_RTL="$(WIDE_RTL_FILES)" \
  BENCH_FILES="$(WIDE_RTL_FILES) $(WIDE_MODELS) $(BENCH_CELLS) $(RS_TB)/ncs_tb.sv" \
  BENCH_DIR=$(WIDE_DIR)/bench

.PHONY: wide-bench
wide-bench: wide-sources $(BENCH_CELLS)
	@$(WIDE_BENCH_MAKE) bench BENCH_TESTS="$(RS_BENCH_TESTS)"
