# Synthesis, layout and equivalence tools, with their own options

SYNTH ?= gatesyn
PNR ?= laypnr
EQCHECK ?= eqcheck
TOOL_THREADS ?= 8
# Layout options of the router's own, which the flow's scripts call
PNR_HOOKS ?= tools/pnr_hooks.tcl

KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_LIBS := $(KIT_LIBS)/fakeram_256x64.lib $(KIT_LIBS)/fakeram7_256x32.lib

# Synthesis into $(SYNTH_DIR): netlist, stages for the equivalence check, reports
define synth-run
$(SYNTH) tools/synth.tcl $(TOP) $(RTL_LIST) $(SYNTH_SDC) $(SYNTH_DIR) $(LAGS) $(TOOL_THREADS) $(MACRO_LIBS) >$(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
endef

# Equivalence of $(EQ_NETLIST) with the RTL
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs in in/. Scan outputs are taken
# off both designs, and scan_en and test_mode are held low. An unknown of the
# reference is never a don't-care (golden_x: free), and a reference whose
# findings name an unknown stops the recipe before the check.
EQ_LIBS := $(foreach vt,LVT RVT SLVT, \
  $(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) $(MACRO_LIBS)
EQ_WALL_S ?= 3600
comma := ,
empty :=
space := $(empty) $(empty)

define equiv-run
case "$(EQ_WORK)" in /var/cache/?*/?*) ;; *) echo "eqcheck: EQ_WORK ($(EQ_WORK)) must be a real folder under /var/cache"; exit 1;; esac
rm -rf $(EQ_WORK) && mkdir -p $(EQ_WORK)/in $(EQ_WORK)/out
$(SYNTH) ref --top $(TOP) -G LAGS=$(LAGS) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
  --findings $(EQ_WORK)/in/ref.findings -o $(EQ_WORK)/in/ref.v -f $(RTL_LIST) \
  >$(EQ_WORK)/out/ref.log 2>&1 || { tail -20 $(EQ_WORK)/out/ref.log; exit 1; }
test -f $(EQ_WORK)/in/ref.findings || { echo "eqcheck: the reference step wrote no findings file"; exit 1; }
if grep -E '^(x|z|undriven|full_case|parallel_case) ' $(EQ_WORK)/in/ref.findings; then \
  echo "eqcheck: the RTL reference holds unknowns (lines above, in/ref.findings); remove them in the RTL, see tools/README.rst, Equivalence"; exit 1; fi
python3 tools/drop_ports.py $(EQ_NETLIST) $(TOP) $(EQ_WORK)/in/net.v scan_out
cp -r $(SYNTH_DIR)/stages $(EQ_WORK)/in/stages
sed -e 's|@TOP@|$(TOP)|g' \
  -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))|" \
  -e 's|@WALL@|$(EQ_WALL_S)|' -e 's|@THREADS@|$(TOOL_THREADS)|' tools/equiv_job.yaml.in >$(EQ_WORK)/job.yaml
cd $(EQ_WORK) && start=$$(date +%s) && status=0 && { $(EQCHECK) --config job.yaml >out/run.log 2>&1 || status=$$?; } && \
  grep -h "Verdict" out/eqcheck.log | tail -1 | cut -c1-400; \
  echo "eqcheck: $(EQ_NETLIST) against the RTL, exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status
endef
