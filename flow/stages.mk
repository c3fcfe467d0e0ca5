# Layout of $(TOP) after placement: clock tree, routing, the final views and
# their checks. Included from flow/flow.mk, whose flow-stage it uses.

FLOW_CTS := $(FLOW_OUT)/cts
FLOW_RT := $(FLOW_OUT)/route
FLOW_FINAL := $(FLOW_OUT)/final
FLOW_LATE := flow/corners.tcl

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= /opt/eda/bin/python
FLOW_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
FLOW_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: cts route-global route-detail route-eco route finish gds final final-checks reset-timing \
  clock-check vt-share outline-check signoff-route

final: finish gds final-checks

cts: place-detail
	$(call flow-stage,cts,flow/cts.tcl,$(FLOW_CTS)/$(TOP).odb,$(FLOW_PL)/$(TOP).odb $(FLOW_LATE) constraints)

route-global: cts
	$(call flow-stage,route-global,flow/global_route.tcl,$(FLOW_RT)/1_global.odb,$(FLOW_CTS)/$(TOP).odb $(FLOW_LATE) constraints)

route-detail: route-global
	$(call flow-stage,route-detail,flow/route.tcl,$(FLOW_RT)/$(TOP).odb,$(FLOW_RT)/1_global.odb $(FLOW_LATE) constraints)

route-eco: route-detail
	$(call flow-stage,route-eco,flow/eco.tcl,$(FLOW_RT)/eco.odb,$(FLOW_RT)/$(TOP).odb $(FLOW_LATE) constraints)

route: route-eco

finish: route-eco
	$(call flow-stage,finish,flow/finish.tcl,$(FLOW_FINAL)/$(TOP).odb,$(FLOW_RT)/eco.odb $(FLOW_LATE) constraints)

# $(call flow-check,NAME,COMMAND,REPORT,INPUTS): runs COMMAND into REPORT
# unless the inputs' content is as in its stamp, and fails when it does
define flow-check
@mkdir -p $(dir $(3))
@if [ -f $(3) ] && $(STAMP) check $(3).stamp $(4); then \
  echo "$(1): inputs unchanged"; \
else \
  rm -f $(3).stamp; \
  $(2) >$(3) 2>&1; \
  status=$$?; \
  grep -v '^read \|^generated-by\|^\[INFO\|^\[WARNING STA-11' $(3) | sed 's/^/$(1): /'; \
  [ $$status -eq 0 ] || { echo "$(1): failed, report in $(3)"; exit 1; }; \
  $(STAMP) write $(3).stamp $(4); \
fi
endef

GDS_MERGE = $(PYTHON_EXE) scripts/gds_merge.py --def $(FLOW_FINAL)/$(TOP).def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
  $(addprefix --lef ,$(FLOW_LEFS)) $(addprefix --gds ,$(FLOW_GDS)) --out $(FLOW_FINAL)/$(TOP).gds
CLOCK_CHECK = $(FLOW_ENV) $(PNR) -exit scripts/clock_check.tcl
# A grade may give further options, such as a limit for each unit
VT_SHARE_OPTIONS ?=
VT_SHARE = python3 scripts/vt_share.py $(FLOW_FINAL)/$(TOP).def $(addprefix --lef ,$(FLOW_LEFS)) $(VT_SHARE_OPTIONS)
# A derivative gives its own outline targets
OUTLINE_CHECK_OPTIONS ?=
OUTLINE_CHECK = python3 scripts/outline_check.py $(FLOW_FP)/1_floorplan.def $(addprefix --lef ,$(FLOW_LEFS)) $(OUTLINE_CHECK_OPTIONS)

gds: finish
	$(call flow-check,gds,$(GDS_MERGE),$(FLOW_FINAL)/reports/gds.rpt,$(FLOW_FINAL)/$(TOP).def scripts/gds_merge.py)

final-checks: clock-check vt-share outline-check

clock-check: finish
	$(call flow-check,clock-check,$(CLOCK_CHECK),$(FLOW_FINAL)/reports/clock.rpt,$(FLOW_FINAL)/$(TOP).odb $(FLOW_FINAL)/$(TOP).spef scripts/clock_check.tcl $(FLOW_LATE) constraints)

# Reset to port: each port reset to smp_ready, cmd_ready and rpt_valid within
# 800 ps, port to port, at both corners. A tape-out database in a folder of
# its own is checked with RESET_TIMING_AFTER empty.
RESET_TIMING_AFTER ?= finish
RESET_TIMING = $(FLOW_ENV) $(PNR) -exit scripts/reset_timing.tcl

reset-timing: $(RESET_TIMING_AFTER)
	$(call flow-check,reset-timing,$(RESET_TIMING),$(FLOW_FINAL)/reports/reset_timing.rpt,$(FLOW_FINAL)/$(TOP).odb $(FLOW_FINAL)/$(TOP).spef scripts/reset_timing.tcl flow/corners.tcl flow/settings.tcl $(FLOW_GRADE) constraints)

vt-share: finish
	$(call flow-check,vt-share,$(VT_SHARE),$(FLOW_FINAL)/reports/vt_share.rpt,$(FLOW_FINAL)/$(TOP).def scripts/vt_share.py VT_SHARE_OPTIONS=$(subst $(space),:,$(VT_SHARE_OPTIONS)))

outline-check: floorplan-outline
	$(call flow-check,outline-check,$(OUTLINE_CHECK),$(FLOW_FP)/reports/outline.rpt,$(FLOW_FP)/1_floorplan.def scripts/outline_check.py OUTLINE_CHECK_OPTIONS=$(subst $(space),:,$(OUTLINE_CHECK_OPTIONS)))

# Timing, limits and clocks of the routed layout in sign-off
signoff-route: final
	signoff run signoff/$(TOP).toml --only slack,electrical,clocks --out build/signoff/route
