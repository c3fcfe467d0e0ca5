# Spare cells of the wide-window derivative: release 1.3's spare stage on the
# derivative's own routed and finished database (wide-base). Its result is
# the derivative's tape-out database. Included from wide/wide.mk.

WIDE_SPARE_DIR := $(WIDE_DIR)/spare
WIDE_SPARE_START := $(WIDE_DIR)/final/$(TOP).odb
WIDE_SPARE_SPEF := $(WIDE_DIR)/final/$(TOP).spef
WIDE_TAPEOUT := $(WIDE_SPARE_DIR)

# The start is built by the same make and has no committed checksum, so
# SPARE_CHECKSUM is empty. The spare variables go on the command line, where
# they win over release 1.3's SPARE_START.
WIDE_SPARE_FLOW = $(MAKE) --no-print-directory $(WIDE_VARS) FLOW_OUT=$(WIDE_SPARE_DIR) \
  SPARE_START=$(WIDE_SPARE_START) SPARE_CHECKSUM= SPARE_SPEF=$(WIDE_SPARE_SPEF) \
  SPARE_CHAINS=$(WIDE_DIR)/place/scan_chains

.PHONY: wide-final wide-spare-apply wide-spare-route wide-spare-finish wide-spare-final \
  wide-spare-stage-apply

wide-final: wide-spare-final

wide-spare-apply: wide-base
	@$(WIDE_SPARE_FLOW) wide-spare-stage-apply

wide-spare-route: wide-spare-apply
	@$(WIDE_SPARE_FLOW) spare-stage-route

wide-spare-finish: wide-spare-route
	@$(WIDE_SPARE_FLOW) spare-stage-finish

wide-spare-final: wide-spare-finish
	@$(WIDE_SPARE_FLOW) eco-stage-gds eco-stage-checks

wide-spare-stage-apply:
	$(call flow-stage,spare-apply,flow/spare_insert.tcl,$(FLOW_RT)/$(TOP).odb,$(WIDE_SPARE_START) $(WIDE_SPARE_SPEF) \
	  $(WIDE_DIR)/place/scan_chains.rpt $(WIDE_DIR)/place/scan_chains.order $(FLOW_LATE) constraints)
