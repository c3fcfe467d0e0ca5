# Options of the router's own for layout steps, which OpenROAD's commands
# lack. The flow's scripts call these procedures; a flow run by OpenROAD
# itself leaves PNR_HOOKS empty and gets none.

# Extra options of repair_timing -hold. With the layout setting
# hold_missed_only at 1, hold repair pads only the ends that miss the hold
# margin; by default it also pads ends that meet it narrowly.
proc hold_repair_options {} {
  if {[info exists ::hold_missed_only] && $::hold_missed_only} {
    return {-hold_missed_only}
  }
  return {}
}
