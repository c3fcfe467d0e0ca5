# Spare cells of the compact derivative: release 1.3's spare stage on the
# derivative's own routed and finished database (compact-base). Its result is
# the derivative's tape-out database. Included from compact/compact.mk.

COMPACT_SPARE_DIR := $(COMPACT_DIR)/spare
COMPACT_SPARE_START := $(COMPACT_DIR)/final/$(TOP).odb
COMPACT_SPARE_SPEF := $(COMPACT_DIR)/final/$(TOP).spef
COMPACT_TAPEOUT := $(COMPACT_SPARE_DIR)

# The start is built by the same make and has no committed checksum, so
# SPARE_CHECKSUM is empty. The spare variables go on the command line, where
# they win over release 1.3's SPARE_START.
COMPACT_SPARE_FLOW = $(MAKE) --no-print-directory $(COMPACT_VARS) FLOW_OUT=$(COMPACT_SPARE_DIR) \
  SPARE_START=$(COMPACT_SPARE_START) SPARE_CHECKSUM= SPARE_SPEF=$(COMPACT_SPARE_SPEF) \
  SPARE_CHAINS=$(COMPACT_DIR)/place/scan_chains

.PHONY: compact-final compact-spare-apply compact-spare-route compact-spare-finish compact-spare-final \
  compact-spare-stage-apply

compact-final: compact-spare-final

compact-spare-apply: compact-base
	@$(COMPACT_SPARE_FLOW) compact-spare-stage-apply

compact-spare-route: compact-spare-apply
	@$(COMPACT_SPARE_FLOW) spare-stage-route

compact-spare-finish: compact-spare-route
	@$(COMPACT_SPARE_FLOW) spare-stage-finish

compact-spare-final: compact-spare-finish
	@$(COMPACT_SPARE_FLOW) eco-stage-gds eco-stage-checks

compact-spare-stage-apply:
	$(call flow-stage,spare-apply,flow/spare_insert.tcl,$(FLOW_RT)/$(TOP).odb,$(COMPACT_SPARE_START) $(COMPACT_SPARE_SPEF) \
	  $(COMPACT_DIR)/place/scan_chains.rpt $(COMPACT_DIR)/place/scan_chains.order $(FLOW_LATE) constraints)
