# Netlist tracing shared by the scan swap and the chain stitching

proc master_kind {master} {
  if {[$master isBlock]} {
    return macro
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    lappend pins [$mterm getName]
  }
  if {"GCLK" in $pins} {
    return gate
  }
  if {"CLK" in $pins} {
    return flop
  }
  return logic
}

proc kind {inst} {
  global kind_cache
  set master [$inst getMaster]
  if {![info exists kind_cache($master)]} {
    set kind_cache($master) [master_kind $master]
  }
  return $kind_cache($master)
}

# Instance name as in the netlist, without the database's escapes
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set source [driver $net]
    if {$source eq "NULL"} {
      return ""
    }
    if {[string match *dbBTerm* $source]} {
      return [$source getName]
    }
    set inst [$source getInst]
    if {[kind $inst] eq "gate"} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [signal_inputs $inst]
    if {[kind $inst] ne "logic" || [llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc domain {inst} {
  global domain_cache
  if {![info exists domain_cache($inst)]} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
      set pin [$inst findITerm clk]
    }
    set domain_cache($inst) [clock_root $pin]
  }
  return $domain_cache($inst)
}

# Origins of a net's value: the clock domains of the registers and macros in
# its fan-in cone, and "port" for inputs
proc origins {net} {
  global origin_cache
  if {[info exists origin_cache($net)]} {
    return $origin_cache($net)
  }
  set origin_cache($net) {}
  set source [driver $net]
  set found {}
  if {$source eq "NULL"} {
  } elseif {[string match *dbBTerm* $source]} {
    set found port
  } else {
    set inst [$source getInst]
    switch [kind $inst] {
      flop -
      macro {
        set found [list [domain $inst]]
      }
      gate {
        set found {}
      }
      default {
        foreach input [signal_inputs $inst] {
          set found [lsort -unique [concat $found [origins [$input getNet]]]]
        }
      }
    }
  }
  set origin_cache($net) $found
  return $found
}

# First stages of synchronizers take data from other clock domains only.
# Second stages take a first stage's output through buffers or inverters.
proc synchronizer_stages {flops} {
  set first {}
  foreach inst $flops {
    set own [domain $inst]
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} {
      continue
    }
    set sources [origins $data]
    set foreign [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $sources port] $own]
    if {$own ni $sources && [llength $foreign] > 0} {
      lappend first $inst
    }
  }
  set second {}
  foreach inst $flops {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
      set source [driver $net]
      if {$source eq "NULL" || [string match *dbBTerm* $source]} {
        break
      }
      set previous [$source getInst]
      if {$previous in $first} {
        lappend second $inst
        break
      }
      set inputs [signal_inputs $previous]
      if {[kind $previous] ne "logic" || [llength $inputs] != 1} {
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  return [list $first $second]
}
