# Unit sign-off of the wide derivative's window: the window, its macro
# module, the 256x128 wrapper and the macro's simulation model, with the unit
# testbench that runs release 1.3's window beside it. Function checks only.
include = "signoff/ncs_wide.limits.toml"
design = "wide/units/window.json"
