source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow settings.tcl]
set_thread_count $threads

# Worst setup slack of each path family of the word clock's pipeline, at one corner (slow
# by default), on a placed or routed database: the loop's stages, the feed-forward units,
# the SRAM enables, the ports and the crossings. Parasitics come from a SPEF where one is
# given, else from the routed wires, else from the placement.
#   DSC_CHECK_DESIGN  database (.odb)
#   DSC_CHECK_SPEF    optional SPEF
#   DSC_CORNER        slow or fast
#   DSC_FAMILIES_OUT  optional file for the table (tab-separated)

set design_file [setting_from_env DSC_CHECK_DESIGN $pnr_dir/3_place.odb]
set spef_file [setting_from_env DSC_CHECK_SPEF ""]
set corner [setting_from_env DSC_CORNER slow]
set out_file [setting_from_env DSC_FAMILIES_OUT ""]

proc fail {message} {
  puts "FAIL families: $message"
  exit 1
}

set corner_libs [dict create slow $slow_libs fast $fast_libs]
if {![dict exists $corner_libs $corner]} {
  fail "DSC_CORNER is '$corner', not one of [dict keys $corner_libs]"
}
set libs [dict get $corner_libs $corner]
set inputs [concat [list $design_file] $sdc_files $libs]
if {$spef_file ne ""} {
  lappend inputs $spef_file
}
foreach file $inputs {
  if {$file eq "" || ![file readable $file]} {
    fail "input [expr {$file eq "" ? "missing" : $file}] cannot be read"
  }
}
if {[file extension $design_file] ne ".odb"} {
  fail "$design_file is not a database (.odb)"
}

# Families in the order of the table. An endpoint family names a regular expression on the
# endpoint's instance; a start family one on the startpoint (port or pin). A path counts in
# every family that it matches; the last row takes the worst path of the clock overall.
set families {
  {multiply (n+1)}            end   {^u_eq\.product}
  {equalizer sum (n+2)}       end   {^u_eq\.y_}
  {error}                     end   {^u_error\.}
  {LMS update (step)}         end   {^u_lms\.step}
  {LMS accumulator}           end   {^u_lms\.acc}
  {target}                    end   {^u_target\.}
  {correlator}                end   {^u_corr\.}
  {classifier}                end   {^u_class\.}
  {SRAM read data}            end   {^u_sram_port\.read_data}
  {SRAM chip enables}         end   {^u_sram_[a-z]+\[[0-9]+\]\.u_mem\.u_ram/ce_in$}
  {SRAM clock-gate enables}   end   {^u_sram_[a-z]+\[[0-9]+\]\.u_mem\.u_cg\.u_cell/ENA$}
  {register clock-gate enables} end {^u_clkrst\.u_cg_[a-z_]+\.u_cell/ENA$}
  {evt_ready}                 start {^evt_ready$}
  {servo inputs}              start {^servo_}
  {event outputs}             end   {^evt_}
  {ADC capture}               start {^u_adc/}
}

proc timed {slack} {
  return [expr {[string is double -strict $slack] && abs($slack) < 1e20}]
}

try {
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $design_file
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  # clocks are propagated once the tree is built, and ideal on a placement, as the flow
  # times it there
  set tree [expr {$spef_file ne "" || $routed}]
  if {$tree} {
    set ::clock_tree_built 1
  }
  foreach sdc $sdc_files {
    read_sdc $sdc
  }
  if {$tree} {
    set_propagated_clock [all_clocks]
  }
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics "read from [file tail $spef_file]"
  } elseif {$routed} {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    set parasitics "extracted from the routed wires"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
  }

  # every endpoint's worst path, then the worst path from each start family's points
  set worst [dict create]
  set failing [dict create]
  set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $paths] == 0} {
    fail "no timed path"
  }
  foreach path $paths {
    set slack [get_property $path slack]
    if {![timed $slack]} {
      continue
    }
    set end_pin [get_property $path endpoint]
    set end_name [get_full_name $end_pin]
    set end_inst [regsub {/[^/]+$} $end_name {}]
    set start_name [get_full_name [get_property $path startpoint]]
    set end_clock [get_property $path endpoint_clock]
    set start_clock [get_property $path startpoint_clock]
    set end_clock_name [expr {$end_clock eq "" || $end_clock eq "NULL" ? "" : [get_name $end_clock]}]
    set start_clock_name [expr {$start_clock eq "" || $start_clock eq "NULL" ? "" : [get_name $start_clock]}]
    set keys {}
    foreach {name kind pattern} $families {
      if {$kind eq "end" && ([regexp $pattern $end_inst] || [regexp $pattern $end_name])} {
        lappend keys $name
      }
    }
    if {$start_clock_name ne "" && $end_clock_name ne "" && $start_clock_name ne $end_clock_name
        && [lsearch {wclk hclk} $start_clock_name] >= 0 && [lsearch {wclk hclk} $end_clock_name] >= 0} {
      lappend keys crossings
    }
    if {$end_clock_name in {wclk servo_clk evt_clk}} {
      lappend keys {word clock, all}
    }
    if {$end_clock_name eq "hclk"} {
      lappend keys {fabric clock, all}
    }
    foreach key $keys {
      if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack $start_name $end_name]
      }
      if {$slack < 0} {
        dict incr failing $key
      }
    }
  }
  foreach {name kind pattern} $families {
    if {$kind ne "start"} {
      continue
    }
    set points {}
    foreach port [all_inputs] {
      if {[regexp $pattern [get_full_name $port]]} {
        lappend points $port
      }
    }
    if {$points eq {}} {
      foreach pin [get_pins -of_objects [get_cells u_adc] -filter "direction == output"] {
        if {[regexp $pattern [get_full_name $pin]]} {
          lappend points $pin
        }
      }
    }
    if {$points eq {}} {
      fail "family $name matches no start point"
    }
    set path [lindex [find_timing_paths -from $points -path_delay max -group_path_count 1] 0]
    if {$path ne ""} {
      set slack [get_property $path slack]
      if {[timed $slack]} {
        dict set worst $name [list $slack [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
        set count 0
        foreach failed [find_timing_paths -from $points -path_delay max -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max 0] {
          incr count
        }
        dict set failing $name $count
      }
    }
  }

  set rows {}
  set names [lmap {name kind pattern} $families {set name}]
  lappend names crossings {word clock, all} {fabric clock, all}
  foreach name $names {
    if {![dict exists $worst $name]} {
      fail "family $name has no timed path"
    }
    lassign [dict get $worst $name] slack start end
    set count [expr {[dict exists $failing $name] ? [dict get $failing $name] : 0}]
    lappend rows [list $name $slack $count $start $end]
  }
} on error {message} {
  fail $message
}

puts "families: [file tail $design_file] at $corner, parasitics $parasitics"
puts [format "  %-30s %8s %8s  %s" family "slack ps" failing "worst path"]
foreach row $rows {
  lassign $row name slack count start end
  puts [format "  %-30s %8.1f %8d  %s -> %s" $name $slack $count $start $end]
}
if {$out_file ne ""} {
  set channel [open $out_file w]
  puts $channel "# generated by scripts/timing/families.tcl from [file tail $design_file] at $corner ($parasitics)"
  puts $channel "family\tslack_ps\tfailing_endpoints\tstartpoint\tendpoint"
  foreach row $rows {
    puts $channel [join [lreplace $row 1 1 [format %.1f [lindex $row 1]]] "\t"]
  }
  close $channel
}
puts "PASS families: [llength $rows] families timed"
