# Spare cells: release 1.3's spare stage on the block's own routed and
# finished database (std-base). Its result is the tape-out database. Included
# from std/std.mk.

STD_SPARE_DIR := $(STD_DIR)/spare
STD_SPARE_START := $(STD_DIR)/final/$(TOP).odb
STD_SPARE_SPEF := $(STD_DIR)/final/$(TOP).spef
STD_TAPEOUT := $(STD_SPARE_DIR)

# The start is built by the same make and has no committed checksum, so
# SPARE_CHECKSUM is empty. The spare variables go on the command line, where
# they win over release 1.3's SPARE_START.
STD_SPARE_FLOW = $(MAKE) --no-print-directory $(STD_VARS) FLOW_OUT=$(STD_SPARE_DIR) \
  SPARE_START=$(STD_SPARE_START) SPARE_CHECKSUM= SPARE_SPEF=$(STD_SPARE_SPEF) \
  SPARE_CHAINS=$(STD_DIR)/place/scan_chains

.PHONY: std-final std-spare-apply std-spare-route std-spare-finish std-spare-final \
  std-spare-stage-apply

std-final: std-spare-final

std-spare-apply: std-base
	@$(STD_SPARE_FLOW) std-spare-stage-apply

std-spare-route: std-spare-apply
	@$(STD_SPARE_FLOW) spare-stage-route

std-spare-finish: std-spare-route
	@$(STD_SPARE_FLOW) spare-stage-finish

std-spare-final: std-spare-finish
	@$(STD_SPARE_FLOW) eco-stage-gds eco-stage-checks

std-spare-stage-apply:
	$(call flow-stage,spare-apply,flow/spare_insert.tcl,$(FLOW_RT)/$(TOP).odb,$(STD_SPARE_START) $(STD_SPARE_SPEF) \
	  $(STD_DIR)/place/scan_chains.rpt $(STD_DIR)/place/scan_chains.order $(FLOW_LATE) constraints)
