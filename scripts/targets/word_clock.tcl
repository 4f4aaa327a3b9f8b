source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow settings.tcl]

set insertion_limit 350.0
set skew_limit 80.0
set clock_name wclk
set clock_root u_adc/clk

set design_file [setting_from_env DSC_CHECK_DESIGN $pnr_dir/6_final.odb]
set spef_file [setting_from_env DSC_CHECK_SPEF ""]

set slow_libs [setting_from_env DSC_CHECK_SLOW_LIBS $slow_libs]
set fast_libs [setting_from_env DSC_CHECK_FAST_LIBS $fast_libs]

proc fail {message} {
  puts "FAIL word_clock: $message"
  exit 1
}

set inputs [concat [list $design_file] $sdc_files $slow_libs $fast_libs]
if {$spef_file ne ""} {
  lappend inputs $spef_file
}
foreach file $inputs {
  if {$file eq "" || ![file readable $file]} {
    fail "input [expr {$file eq "" ? "missing" : $file}] cannot be read"
  }
}

# Each register's latency is read for the source edge that triggers it, so the
# falling-edge capture and bus flops count from the falling edge of the macro pin.
proc sink_latencies {corner pins source_edge edge_time} {
  set latencies {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set mark [expr {$source_edge eq "^" ? {\^} : {v}}]
    set pattern [format {\(%s %s\) r (\S+):(\S+) f (\S+):(\S+)} $::clock_name $mark]
    if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
      fail "no arrival of $::clock_name $source_edge at [get_full_name $pin] at $corner"
    }
    set late [expr {$source_edge eq "^" ? $rise_late : $fall_late}]
    if {![string is double -strict $late]} {
      set late [expr {$source_edge eq "^" ? $fall_late : $rise_late}]
    }
    if {![string is double -strict $late]} {
      fail "no arrival of $::clock_name $source_edge at [get_full_name $pin] at $corner"
    }
    lappend latencies [list [expr {$late - $edge_time}] [get_full_name $pin]]
  }
  return $latencies
}

try {
  # two corners
  define_corners ss ff
  foreach lib $slow_libs {
    read_liberty -corner ss $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner ff $lib
  }

  # design
  switch -- [file extension $design_file] {
    .odb {
      read_db $design_file
    }
    .def {
      foreach lef [list $tech_lef {*}$cell_lefs $sram_lef $adc_lef] {
        read_lef $lef
      }
      read_def $design_file
    }
    default {
      fail "$design_file is neither .odb nor .def"
    }
  }
  set ::clock_tree_built 1
  foreach sdc $sdc_files {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]

  # parasitics
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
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

  # sinks: flops and SRAM clock pins, found by the edge of the word clock that triggers them
  set clock [lindex [get_clocks $clock_name] 0]
  if {$clock eq ""} {
    fail "the constraints define no clock $clock_name"
  }
  set sources [lmap pin [$clock sources] {get_full_name $pin}]
  if {$sources ne [list $clock_root]} {
    fail "$clock_name starts at $sources, not at $clock_root"
  }
  if {[sta::unit_scale time] != 1e-12} {
    fail "the time unit is [sta::unit_scale time] s, not 1 ps"
  }
  set rise_time [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set fall_time [sta::time_sta_ui [lindex [$clock waveform] 1]]
  set rise_pins [all_registers -rise_clock $clock_name -edge_triggered -clock_pins]
  set fall_pins [all_registers -fall_clock $clock_name -edge_triggered -clock_pins]
  set sink_count [expr {[llength $rise_pins] + [llength $fall_pins]}]
  if {$sink_count == 0} {
    fail "$clock_name reaches no register"
  }
  set sram_pins 0
  foreach pin [concat $rise_pins $fall_pins] {
    if {[[[$pin instance] cell] name] eq $sram_master} {
      incr sram_pins
    }
  }
  set sram_count [llength [get_cells -quiet -hierarchical -filter "ref_name == $sram_master"]]
  if {$sram_count == 0 || $sram_pins != $sram_count} {
    fail "$sram_pins of $sram_count SRAM clock pins are among the sinks"
  }
  puts "word_clock: [file tail $design_file], $sink_count sinks ($sram_pins SRAM clock pins), parasitics $parasitics"

  # late arrivals at each corner, with the constraints' derates
  set figures {}
  set passed 1
  foreach corner {ss ff} {
    set latencies [concat [sink_latencies $corner $rise_pins ^ $rise_time] \
      [sink_latencies $corner $fall_pins v $fall_time]]
    set ordered [lsort -real -index 0 $latencies]
    lassign [lindex $ordered end] insertion latest_pin
    lassign [lindex $ordered 0] earliest earliest_pin
    set skew [expr {$insertion - $earliest}]
    puts [format "  %s: insertion %.1f ps at %s, earliest %.1f ps at %s" $corner $insertion $latest_pin \
      $earliest $earliest_pin]
    if {$insertion > $insertion_limit || $skew > $skew_limit} {
      set passed 0
    }
    lappend figures [format "%s insertion %.1f ps skew %.1f ps" $corner $insertion $skew]
  }
} on error {message} {
  fail $message
}

puts [format "%s word_clock: %s (limits %.0f ps, %.0f ps)" [expr {$passed ? "PASS" : "FAIL"}] \
  [join $figures ", "] $insertion_limit $skew_limit]
exit [expr {!$passed}]
