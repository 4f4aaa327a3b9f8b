proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The tree that a clock pin hangs from, named by the first cell above it that is neither a
# clock gate nor a buffer: a test-clock mux, or a port where no cell is found.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return none
}

# latency of every sink at its active edge, late side, registers and memories alike
proc clock_sinks {clock} {
  set sinks {}
  lassign [lmap time [$clock waveform] {sta::time_sta_ui $time}] rise fall
  foreach {option edge start} [list -rise_clock rise $rise -fall_clock fall $fall] {
    foreach pin [all_registers $option $clock -edge_triggered -clock_pins] {
      set arrival [get_property $pin arrival_max_$edge]
      if {$arrival ne "" && abs($arrival) < 1e20} {
        dict set sinks [get_full_name $pin] [expr {$arrival - $start}]
      }
    }
  }
  return $sinks
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# registers that start or end a path at a port, by their clock pins
proc port_registers {} {
  set registers {}
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
    dict set registers [get_full_name [get_property [get_property $path endpoint] instance]] 1
  }
  foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 50] {
    dict set registers [get_full_name [get_property [get_property $path startpoint] instance]] 1
  }
  return $registers
}

proc report_clock_tree {{file ""}} {
  set channel [expr {$file eq "" ? "stdout" : [open $file w]}]
  set registers [port_registers]
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      continue
    }
    set name [get_name $clock]
    set sinks [clock_sinks $clock]
    if {[dict size $sinks] == 0} {
      continue
    }
    set latencies [dict values $sinks]
    set average [mean $latencies]
    set memories {}
    set offsets {}
    dict for {pin latency} $sinks {
      set inst [file dirname $pin]
      if {[[[[ord::get_db_block] findInst $inst] getMaster] isBlock]} {
        lappend memories $latency
      }
      if {[dict exists $registers $inst]} {
        lappend offsets [list [expr {abs($latency - $average)}] $pin]
      }
    }
    puts $channel [format "%-8s sinks %5d  latency %6.1f to %6.1f, mean %6.1f ps  skew %5.1f ps" $name \
      [dict size $sinks] [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $average \
      [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]]
    if {[llength $memories] > 0} {
      puts $channel [format "%-8s memory clock pins %d, latency %6.1f to %6.1f ps" $name [llength $memories] \
        [tcl::mathfunc::min {*}$memories] [tcl::mathfunc::max {*}$memories]]
    }
    if {[llength $offsets] > 0} {
      lassign [lindex [lsort -real -decreasing -index 0 $offsets] 0] worst pin
      puts $channel [format "%-8s port registers %d, farthest from the mean %5.1f ps (%s)" $name \
        [llength $offsets] $worst $pin]
    }
    foreach generated [all_clocks] {
      if {![get_property $generated is_generated]} {
        continue
      }
      foreach port [get_property $generated sources] {
        set driver [lindex [get_cells -of_objects [get_nets -of_objects $port]] 0]
        set input [lindex [get_pins -of_objects $driver -filter "direction == input"] 0]
        if {$name ni [lmap master [get_property $input clocks] {get_name $master}]} {
          continue
        }
        set arrival [get_property $port arrival_max_rise]
        puts $channel [format "%-8s forwarded at %s %6.1f ps, %+5.1f ps from the mean" $name \
          [get_full_name $port] $arrival [expr {$arrival - $average}]]
      }
    }
  }
  set slews {}
  foreach pin [all_registers -clock_pins] {
    lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
  }
  lassign [lindex [lsort -real -decreasing -index 0 $slews] 0] worst pin
  puts $channel [format "clock pin slew at most %.1f ps (%s)" $worst $pin]

  # cells by threshold voltage, tap and fill cells aside
  set flavors {}
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      continue
    }
    regexp {_([A-Z]+)$} [$master getName] -> flavor
    dict incr flavors $flavor
    incr cells
  }
  dict for {flavor count} $flavors {
    puts $channel [format "cells %-3s %6d  %5.1f%%" $flavor $count [expr {100.0 * $count / $cells}]]
  }
  if {$file ne ""} {
    close $channel
  }
}
