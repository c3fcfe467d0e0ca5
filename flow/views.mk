# Hand-off views of the routed $(TOP) for the modem top. Included from
# flow/flow.mk, whose flow-stage and flow-check it uses.

FLOW_VIEWS := $(FLOW_OUT)/views
FLOW_VIEWS_WORK := $(FLOW_OUT)/views_work
VIEWS_INPUTS = $(FLOW_FINAL)/$(TOP).odb $(FLOW_FINAL)/$(TOP).spef constraints

# The stages that the views need first. A make of the ECO's layout, which
# builds these itself, gives none.
VIEWS_AFTER ?= finish
VIEWS_AFTER_GDS ?= gds

.PHONY: views-all views-ss views-ff views-copies views-check views-model views-model-ss views-model-ff

views-all: views-check views-model

# Timing model at each corner, in a session of its own. The slow session also
# writes the abstract, the pin file and the standalone constraints.
views-ss: private FLOW_ENV += VIEWS_CORNER=ss
views-ss: $(VIEWS_AFTER)
	$(call flow-stage,views-ss,flow/views.tcl,$(FLOW_VIEWS)/$(TOP)_ss.lib,$(VIEWS_INPUTS) VIEWS_CORNER=ss)

views-ff: private FLOW_ENV += VIEWS_CORNER=ff
views-ff: $(VIEWS_AFTER)
	$(call flow-stage,views-ff,flow/views.tcl,$(FLOW_VIEWS)/$(TOP)_ff.lib,$(VIEWS_INPUTS) VIEWS_CORNER=ff)

# Netlist, GDS and parasitics as the flow wrote them. The kit has one set of
# extraction rules, so both corners get the same SPEF.
views-copies: $(VIEWS_AFTER) $(VIEWS_AFTER_GDS)
	@mkdir -p $(FLOW_VIEWS)
	@for pair in $(TOP).v:$(TOP).v $(TOP).gds:$(TOP).gds $(TOP).spef:$(TOP)_ss.spef $(TOP).spef:$(TOP)_ff.spef; do \
	  from=$(FLOW_FINAL)/$${pair%%:*}; to=$(FLOW_VIEWS)/$${pair##*:}; \
	  cmp -s $$from $$to || { cp $$from $$to && echo "views-copies: $$to"; } || exit 1; \
	done

VIEWS_FILES = $(addprefix $(FLOW_VIEWS)/$(TOP), .lef _ss.lib _ff.lib _pins.csv .v _ss.spef _ff.spef _func.sdc _shift.sdc .gds)
VIEWS_CHECK = python3 scripts/check_views.py --rtl rtl/$(TOP).sv --views $(FLOW_VIEWS)

views-check: views-ss views-ff views-copies
	$(call flow-check,views-check,$(VIEWS_CHECK),$(FLOW_VIEWS_WORK)/check.rpt,$(VIEWS_FILES) rtl/$(TOP).sv scripts/check_views.py)

# Port slacks of each timing model in a small top against the routed block,
# each corner in sessions of its own: the block first, whose figures the top
# then takes
VIEWS_MODEL_RUN = $(FLOW_ENV) VIEWS_CORNER=$(1) MODEL_PART=$(2) $(PNR) -exit scripts/model_check.tcl
VIEWS_MODEL_INPUTS = $(FLOW_FINAL)/$(TOP).odb $(FLOW_FINAL)/$(TOP).spef $(FLOW_VIEWS)/$(TOP).lef $(FLOW_EXTRA) \
  $(FLOW_VIEWS)/$(TOP)_func.sdc constraints scripts/model_check.tcl flow/settings.tcl

views-model: views-model-ss views-model-ff

views-model-ss: views-ss
	$(call flow-check,views-model-ss,( $(call VIEWS_MODEL_RUN,ss,block) && $(call VIEWS_MODEL_RUN,ss,model) ),$(FLOW_VIEWS_WORK)/model_ss.rpt,$(VIEWS_MODEL_INPUTS) $(FLOW_VIEWS)/$(TOP)_ss.lib)

views-model-ff: views-ss views-ff
	$(call flow-check,views-model-ff,( $(call VIEWS_MODEL_RUN,ff,block) && $(call VIEWS_MODEL_RUN,ff,model) ),$(FLOW_VIEWS_WORK)/model_ff.rpt,$(VIEWS_MODEL_INPUTS) $(FLOW_VIEWS)/$(TOP)_ff.lib)
