# Scan stitch: chains by location, one clock domain each
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_db $out/place/1_global.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops by domain, in a serpentine over bands of the core
set band [expr {round($scan_band * $dbu)}]
foreach {clock count} $scan_chains {
  set keyed($clock) {}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_cell} {
    continue
  }
  set clock [domain $inst]
  if {![info exists keyed($clock)]} {
    error "scan flop [$inst getName] is clocked from '$clock', which has no chain"
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend keyed($clock) [list $row $along $inst]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

# The tie cell that held a scan output low goes, with any buffers behind
# it, unless the placer has shared it with other loads
proc free_output {net} {
  set doomed {}
  set inner {}
  set current $net
  while {[set source [driver $current]] ne "NULL"} {
    set loads [expr {[llength [$current getITerms]] + [llength [$current getBTerms]] - 1}]
    if {$current ne $net && $loads > 1} {
      break
    }
    set inst [$source getInst]
    set inputs [signal_inputs $inst]
    if {[kind $inst] ne "logic" || [llength $inputs] > 1} {
      error "scan output [$net getName] is not held low by a tie cell: [$inst getName]"
    }
    lappend doomed $inst
    if {[llength $inputs] == 0} {
      break
    }
    set current [[lindex $inputs 0] getNet]
    lappend inner $current
  }
  foreach inst $doomed {
    odb::dbInst_destroy $inst
  }
  foreach dead $inner {
    if {[llength [$dead getITerms]] == 0 && [llength [$dead getBTerms]] == 0} {
      odb::dbNet_destroy $dead
    }
  }
}

set enable [port_net scan_en]
set buffer_master [[ord::get_db] findMaster $scan_buffer]
set chain 0
set report [open $out/place/scan_chains.rpt w]
set order [open $out/place/scan_chains.order w]
puts $report [format "%-6s %-8s %7s %-8s  %s" chain clock length inverts "first flop / last flop"]
foreach {clock count} $scan_chains {
  set flops {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed($clock)]] {
    lappend flops [lindex $item 2]
  }
  set total [llength $flops]
  if {$total < $count} {
    error "$total scan flops on $clock for $count chains"
  }
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set length [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
    set members [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      [$inst findITerm SE] connect $enable
      set previous [output_net $inst]
      puts $order "$chain [plain_name $inst]"
    }

    set last [lindex $members end]
    set scan_out [port_net "scan_out\[$chain\]"]
    free_output $scan_out
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $scan_out
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED

    # SDFH has QN only, so each flop inverts the shifted bit
    set inverts [expr {$length % 2 ? "yes" : "no"}]
    puts $report [format "%-6d %-8s %7d %-8s  %s" $chain $clock $length $inverts [plain_name [lindex $members 0]]]
    puts $report [format "%-6s %-8s %7s %-8s  %s" "" "" "" "" [plain_name $last]]
    puts "flow: chain $chain on $clock, $length flops, inverts $inverts"
    incr chain
  }
}
close $report
close $order
global_connect
check_supply_pins

write_db $out/place/2_stitch.odb
