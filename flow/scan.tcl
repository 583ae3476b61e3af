# Scan insertion by odb. The kit has no working scan_replace, and its scan
# flop SDFH has only QN, so every chain inverts from flop to flop.

proc iterm_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    return "NULL"
  }
  return [$iterm getNet]
}

proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    error "port $name not found"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# FLOP SWAP
# Each plain flop is replaced in place by the scan flop of the same drive
# and threshold voltage, keeping its name, so equivalence still pairs it.
proc swap_scan_flops { } {
  global scan_flop_map
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [port_net scan_en]
  set swapped 0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { ![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $master_name -> plain vt] } {
      continue
    }
    set scan_master [$db findMaster "[dict get $scan_flop_map $plain]_ASAP7_75t_$vt"]
    set name [$inst getName]
    set clock [iterm_net $inst CLK]
    set data [iterm_net $inst D]
    set output [iterm_net $inst QN]

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    [$scan findITerm CLK] connect $clock
    [$scan findITerm D] connect $data
    [$scan findITerm SE] connect $enable_net
    if { $output != "NULL" } {
      [$scan findITerm QN] connect $output
    }
    incr swapped
  }
  return $swapped
}

# CLOCK DOMAIN OF A FLOP
# Follows the clock pin back through buffers, inverters and clock gates to
# the port that drives it.
proc clock_port { inst } {
  set net [iterm_net $inst CLK]
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      break
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      set net [iterm_net $driver CLK]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set net [iterm_net $driver A]
    } else {
      break
    }
  }
  error "no clock port found for [$inst getName]"
}

proc is_synchronizer_first_stage { inst } {
  return [regexp {\.meta(\$.*)?$} [$inst getName]]
}

# CHAIN ORDER
# Flops are cut into bands of equal count from south to north. In each band
# a chain leaves the scan port edge along the lower half and returns along
# the upper half, so both of its ends lie near the ports.
proc order_band { flops from_east } {
  set by_y [lsort -real -index 2 $flops]
  set half [expr { [llength $by_y] / 2 }]
  set lower [lrange $by_y 0 [expr { $half - 1 }]]
  set upper [lrange $by_y $half end]
  if { $from_east } {
    set out [lsort -real -decreasing -index 1 $lower]
    set back [lsort -real -increasing -index 1 $upper]
  } else {
    set out [lsort -real -increasing -index 1 $lower]
    set back [lsort -real -decreasing -index 1 $upper]
  }
  return [concat $out $back]
}

proc split_even { items parts } {
  set groups {}
  set count [llength $items]
  set start 0
  for { set i 0 } { $i < $parts } { incr i } {
    set end [expr { ($count * ($i + 1)) / $parts }]
    lappend groups [lrange $items $start [expr { $end - 1 }]]
    set start $end
  }
  return $groups
}

# STITCHING
# domains: list of {clock_port chains first_chain_index}. Returns the
# chains as lists of instance names.
proc stitch_scan_chains { domains from_east report_file } {
  global max_chain_length
  set block [ord::get_db_block]

  set flops_by_port [dict create]
  foreach inst [$block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    set location [$inst getLocation]
    dict lappend flops_by_port [clock_port $inst] [list $inst [lindex $location 0] [lindex $location 1]]
  }

  set known_ports {}
  foreach domain $domains {
    lappend known_ports [lindex $domain 0]
  }
  foreach port [dict keys $flops_by_port] {
    if { [lsearch -exact $known_ports $port] < 0 } {
      error "scan flops on clock port $port have no chains"
    }
  }

  set handle [open $report_file w]
  puts $handle [format "%-6s %-8s %6s  %s" chain clock flops "first ... last"]
  set chains {}
  foreach domain $domains {
    lassign $domain port chain_count first_index
    if { ![dict exists $flops_by_port $port] } {
      continue
    }
    set flops [dict get $flops_by_port $port]
    set bands [split_even [lsort -real -index 2 $flops] $chain_count]
    set index $first_index
    foreach band $bands {
      set order [order_band $band $from_east]
      # A chain over the limit is still stitched, so that placement goes on;
      # check_floorplan fails on it.
      if { [llength $order] > $max_chain_length } {
        puts "Warning: chain $index has [llength $order] flops, more than $max_chain_length"
      }

      # A synchronizer's first stage never ends a chain.
      set last [expr { [llength $order] - 1 }]
      while { $last > 0 && [is_synchronizer_first_stage [lindex $order $last 0]] } {
        set order [linsert [lreplace $order $last $last] 0 [lindex $order $last]]
      }

      set previous [port_net "scan_in\[$index\]"]
      set names {}
      foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set previous [iterm_net $inst QN]
        if { $previous == "NULL" } {
          set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
          [$inst findITerm QN] connect $previous
        }
        lappend names [$inst getName]
      }
      connect_scan_out $index $previous

      puts $handle [format "%-6d %-8s %6d  %s ... %s" $index $port [llength $names] [lindex $names 0] [lindex $names end]]
      lappend chains $names
      incr index
    }
  }
  puts $handle ""
  set index 0
  foreach chain $chains {
    puts $handle "chain $index: [join $chain { }]"
    incr index
  }
  close $handle
  return $chains
}

# The RTL ties the scan outputs low. The tie is cut and the port joins the
# last flop's output net.
proc connect_scan_out { index net } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old [$bterm getNet]
  if { $old != "NULL" } {
    $bterm disconnect
    remove_dangling_tie $old
  }
  $bterm connect $net
}

# Synthesis can leave a buffer between the tie and the port, so the cut net
# is followed back through buffers that drive nothing else.
proc remove_dangling_tie { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } else {
      return
    }
  }
  if { $driver == "" } {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if { [string match TIE* $master] } {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  } elseif { [string match BUF* $master] } {
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if { $input != "NULL" } {
      remove_dangling_tie $input
    }
  }
}
