source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/clocks.tcl
set_thread_count $threads

# shift mode at the slow and fast corners
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $pnr_dir/4_1_cts.odb
set ::clock_tree_built 1
foreach sdc $shift_sdc_files {
  read_sdc $sdc
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement
set block [ord::get_db_block]

# mean latency of the scan clock's sinks under each test mux
proc tree_means {clock} {
  set latencies {}
  dict for {pin latency} [clock_sinks $clock] {
    lassign [split $pin /] inst_name pin_name
    set iterm [[$::block findInst $inst_name] findITerm $pin_name]
    dict lappend latencies [clock_root $iterm] $latency
  }
  return [dict map {root values} $latencies {mean $values}]
}

# Both trees take the scan clock in shift mode, and shift paths cross from one to the
# other. Each earlier tree gets delay cells ahead of its mux until it meets the latest.
set scan_clock [lindex [all_clocks] 0]
set dbu [$block getDbUnitsPerMicron]
set means [tree_means $scan_clock]
puts "scan clock trees: $means"
set latest [lindex [lsort -real -stride 2 -index 1 $means] end-1]
foreach root [dict keys $means] {
  if {$root eq $latest} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells $root] -filter "direction == input"] {
    if {[get_name $scan_clock] in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      set mux_input $pin
    }
  }
  lassign [[$block findInst $root] getLocation] x y
  set delays 0
  while {[dict get $means $latest] - [dict get $means $root] > $scan_tree_tolerance && $delays < 20} {
    insert_buffer -buffer_cell $clock_delay_cell -load_pins [list $mux_input] \
      -buffer_name scan_clock_delay -net_name scan_clock_delay \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    estimate_parasitics -placement
    set means [tree_means $scan_clock]
    incr delays
  }
  puts [format "scan clock: %d delay cells ahead of %s, trees %s" $delays $root $means]
}

# hold of the shift paths at both corners
repair_timing -hold -hold_margin $shift_hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $pnr_dir/4_cts.odb
write_def $pnr_dir/4_cts.def
report_clock_tree $pnr_dir/4_cts_shift_clock.txt
