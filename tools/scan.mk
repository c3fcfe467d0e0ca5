# Gate-level scan shift and four-state reset checks in Poppy

POPPY ?= poppy
GATE_SIM_THREADS ?= 8

# The scripts fill in {files} and {top}. Poppy runs four-state, and every
# register and memory starts at X. The scripts drop the kit's specify blocks
# themselves, so -nospecify is not needed.
GATE_SIM = $(POPPY) sim -f {files} --top {top} --threads $(GATE_SIM_THREADS)

# Netlist and chain report default to build/ncs/final, else build/ncs/place
SCAN_NETLIST ?=
SCAN_CHAINS ?=
SCAN_OUT ?= build/scan
RESET_NETLIST ?=
RESET_OUT ?= build/xcheck
# Folders of memory models, default rtl/models
GATE_SIM_MODELS ?=

.PHONY: scan-shift reset-xcheck

scan-shift:
	python3 scripts/scan_shift.py --simulate '$(GATE_SIM)' --out $(SCAN_OUT) \
	  $(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST)) $(if $(SCAN_CHAINS),--chains $(SCAN_CHAINS)) \
	  $(addprefix --models ,$(GATE_SIM_MODELS))

reset-xcheck:
	python3 scripts/reset_xcheck.py --simulate '$(GATE_SIM)' --out $(RESET_OUT) \
	  $(if $(RESET_NETLIST),--netlist $(RESET_NETLIST)) $(addprefix --models ,$(GATE_SIM_MODELS))
