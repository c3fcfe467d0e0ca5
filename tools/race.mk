# Reset race runs of a generic netlist in Poppy, four-state from X
# $(call race-run,FILE_LIST,TEST,LOG) runs one test of the race bench.

POPPY ?= poppy

define race-run
$(POPPY) sim -f $(1) --top race_tb --timescale 1ns/1ps --threads 1 --build-threads 1 +test=$(2) >$(3) 2>&1
endef
