# Generic netlist of the RTL for the reset race runs
# Environment: RACE_RTL_LIST (file list), RACE_NETLIST (output), RACE_MODELS
# (macro and clock gate models, read as black boxes)

yosys read_slang --top ncs -f $::env(RACE_RTL_LIST) {*}$::env(RACE_MODELS) \
  --blackboxed-module fakeram_256x64 --blackboxed-module fakeram7_256x32 \
  --blackboxed-module ICGx1_ASAP7_75t_L --udp-handling blackboxes
yosys hierarchy -top ncs

# The sequencer's state must keep its binary code, so that a bit of it is the
# bit that the RTL names. FSM extraction would recode it one-hot.
yosys synth -flatten -nofsm -top ncs
yosys delete t:\$check

# Enables and synchronous resets become logic in front of a plain flip-flop,
# so that a register's input is one net.
yosys dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFF_N_ 01 -cell \$_DFF_PN0_ 01 -cell \$_DFF_PN1_ 01 \
  -cell \$_DLATCH_P_ 01
yosys opt_clean
yosys stat
yosys write_verilog -noattr $::env(RACE_NETLIST)
