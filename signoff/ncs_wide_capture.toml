# Unit sign-off of the wide derivative's capture, with the unit testbench
# that runs release 1.3's capture beside it and reads both sets back through
# each release's window. Function checks only.
include = "signoff/ncs_wide.limits.toml"
design = "wide/units/capture.json"
