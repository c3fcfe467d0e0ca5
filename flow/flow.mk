# Layout of $(TOP) through placement. The including Makefile gives TOP,
# BUILD, STAMP, SYNTH_NETLIST, SYNTH_SDC and PNR.

FLOW_OUT ?= $(BUILD)
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= $(SYNTH_SDC)
FLOW_REPORT_SDC ?= constraints/func.sdc
FLOW_FP := $(FLOW_OUT)/floorplan
FLOW_PL := $(FLOW_OUT)/place

# A speed grade gives FLOW_GRADE, its settings file that flow/settings.tcl
# reads last, and FLOW_EXTRA, further inputs of every stage (its own
# constraints). Both are empty for the released layouts.
FLOW_GRADE ?=
FLOW_EXTRA ?=
FLOW_COMMON := flow/settings.tcl flow/open.tcl $(PNR_HOOKS)
FLOW_SETTINGS = FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_REPORT_SDC=$(FLOW_REPORT_SDC) $(FLOW_GRADE) $(FLOW_EXTRA)
FLOW_ENV = FLOW_OUT=$(FLOW_OUT) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_REPORT_SDC=$(FLOW_REPORT_SDC) \
  $(if $(FLOW_GRADE),FLOW_GRADE=$(FLOW_GRADE)) PNR_HOOKS=$(PNR_HOOKS)

# $(call flow-stage,NAME,SCRIPT,DATABASE,INPUTS): runs SCRIPT unless DATABASE
# is there and the inputs' content is as in its stamp
define flow-stage
@mkdir -p $(FLOW_OUT)/logs $(dir $(3))
@if [ -f $(3) ] && $(STAMP) check $(3).stamp $(2) $(4) $(FLOW_COMMON) $(FLOW_SETTINGS); then \
  echo "$(1): inputs unchanged"; \
else \
  rm -f $(3).stamp; \
  start=$$(date +%s); \
  $(FLOW_ENV) $(PNR) -exit $(2) >$(FLOW_OUT)/logs/$(1).log 2>&1 || { tail -30 $(FLOW_OUT)/logs/$(1).log; echo "$(1): failed, log in $(FLOW_OUT)/logs/$(1).log"; exit 1; }; \
  $(STAMP) write $(3).stamp $(2) $(4) $(FLOW_COMMON) $(FLOW_SETTINGS); \
  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
fi
@sed -n 's/^flow: /$(1): /p' $(FLOW_OUT)/logs/$(1).log
endef

.PHONY: floorplan place floorplan-outline floorplan-pdn floorplan-scan \
  place-global place-stitch place-repair place-detail place-report place-check place-picture

floorplan: floorplan-scan

floorplan-outline: synth
	$(call flow-stage,floorplan-outline,flow/floorplan.tcl,$(FLOW_FP)/1_floorplan.odb,$(FLOW_NETLIST) constraints)

floorplan-pdn: floorplan-outline
	$(call flow-stage,floorplan-pdn,flow/pdn.tcl,$(FLOW_FP)/2_pdn.odb,$(FLOW_FP)/1_floorplan.odb)

floorplan-scan: floorplan-pdn
	$(call flow-stage,floorplan-scan,flow/scan_swap.tcl,$(FLOW_FP)/$(TOP).odb,$(FLOW_FP)/2_pdn.odb flow/scan.tcl)

place: place-report place-check place-picture

place-global: floorplan
	$(call flow-stage,place-global,flow/place.tcl,$(FLOW_PL)/1_global.odb,$(FLOW_FP)/$(TOP).odb constraints)

place-stitch: place-global
	$(call flow-stage,place-stitch,flow/scan_stitch.tcl,$(FLOW_PL)/2_stitch.odb,$(FLOW_PL)/1_global.odb flow/scan.tcl)

place-repair: place-stitch
	$(call flow-stage,place-repair,flow/repair.tcl,$(FLOW_PL)/3_repair.odb,$(FLOW_PL)/2_stitch.odb constraints)

place-detail: place-repair
	$(call flow-stage,place-detail,flow/detail_place.tcl,$(FLOW_PL)/$(TOP).odb,$(FLOW_PL)/3_repair.odb)

place-report: place-detail
	$(call flow-stage,place-report,flow/report.tcl,$(FLOW_PL)/reports/timing.rpt,$(FLOW_PL)/$(TOP).odb constraints)

# A derivative gives its own targets (utilization, die area, pin order) as
# FLOW_CHECK_OPTIONS; empty for the released layouts
FLOW_CHECK_OPTIONS ?=
FLOW_CHECK_INPUTS = $(FLOW_PL)/$(TOP).def $(FLOW_FP)/1_floorplan.def $(FLOW_PL)/scan_chains.rpt \
  scripts/check_floorplan.py flow/settings.tcl $(FLOW_GRADE) FLOW_CHECK_OPTIONS=$(subst $(space),:,$(FLOW_CHECK_OPTIONS))

place-check: place-detail
	@mkdir -p $(FLOW_PL)/reports
	@if [ -f $(FLOW_PL)/reports/floorplan.rpt ] && $(STAMP) check $(FLOW_PL)/reports/floorplan.rpt.stamp $(FLOW_CHECK_INPUTS); then \
	  echo "place-check: inputs unchanged"; \
	else \
	  rm -f $(FLOW_PL)/reports/floorplan.rpt.stamp; \
	  python3 scripts/check_floorplan.py --out $(FLOW_OUT) --settings flow/settings.tcl $(FLOW_CHECK_OPTIONS) >$(FLOW_PL)/reports/floorplan.rpt 2>&1; \
	  status=$$?; \
	  grep -v '^ok' $(FLOW_PL)/reports/floorplan.rpt | sed 's/^/place-check: /'; \
	  [ $$status -eq 0 ] || exit 1; \
	  $(STAMP) write $(FLOW_PL)/reports/floorplan.rpt.stamp $(FLOW_CHECK_INPUTS); \
	fi

FLOW_PICTURE_WIDTH ?= 1000
FLOW_PICTURE_INPUTS = $(FLOW_PL)/$(TOP).def scripts/picture flow/settings.tcl FLOW_PICTURE_WIDTH=$(FLOW_PICTURE_WIDTH)

place-picture: place-detail
	@if [ -f $(FLOW_PL)/$(TOP).png ] && $(STAMP) check $(FLOW_PL)/$(TOP).png.stamp $(FLOW_PICTURE_INPUTS); then \
	  echo "place-picture: inputs unchanged"; \
	else \
	  scripts/picture $(FLOW_PL)/$(TOP).def $(FLOW_PL)/$(TOP).png $(FLOW_PICTURE_WIDTH) && \
	  $(STAMP) write $(FLOW_PL)/$(TOP).png.stamp $(FLOW_PICTURE_INPUTS); \
	fi

# Clock tree, routing and the final views
-include flow/stages.mk
-include flow/views.mk
