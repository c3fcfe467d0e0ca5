# Spare cells of the 1.25 GHz grade: release 1.3's spare stage on the grade's
# own routed and finished database (fast-base). Its result is the grade's
# tape-out database. Included from fast/fast.mk.

FAST_SPARE_DIR := $(FAST_DIR)/spare
FAST_SPARE_START := $(FAST_DIR)/final/$(TOP).odb
FAST_SPARE_SPEF := $(FAST_DIR)/final/$(TOP).spef
FAST_TAPEOUT := $(FAST_SPARE_DIR)

# The start is built by the same make and has no committed checksum, so
# SPARE_CHECKSUM is empty. The spare variables go on the command line, where
# they win over release 1.3's SPARE_START.
FAST_SPARE_FLOW = $(MAKE) --no-print-directory $(FAST_VARS) FLOW_OUT=$(FAST_SPARE_DIR) \
  SPARE_START=$(FAST_SPARE_START) SPARE_CHECKSUM= SPARE_SPEF=$(FAST_SPARE_SPEF) \
  SPARE_CHAINS=$(FAST_DIR)/place/scan_chains

.PHONY: fast-final fast-spare-apply fast-spare-route fast-spare-finish fast-spare-final \
  fast-spare-stage-apply

fast-final: fast-spare-final

fast-spare-apply: fast-base
	@$(FAST_SPARE_FLOW) fast-spare-stage-apply

fast-spare-route: fast-spare-apply
	@$(FAST_SPARE_FLOW) spare-stage-route

fast-spare-finish: fast-spare-route
	@$(FAST_SPARE_FLOW) spare-stage-finish

fast-spare-final: fast-spare-finish
	@$(FAST_SPARE_FLOW) eco-stage-gds eco-stage-checks

fast-spare-stage-apply:
	$(call flow-stage,spare-apply,flow/spare_insert.tcl,$(FLOW_RT)/$(TOP).odb,$(FAST_SPARE_START) $(FAST_SPARE_SPEF) \
	  $(FAST_DIR)/place/scan_chains.rpt $(FAST_DIR)/place/scan_chains.order $(FLOW_LATE) constraints)
