source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow settings.tcl]
set_thread_count $threads

set design_file [setting_from_env DSC_CHECK_DESIGN $pnr_dir/6_final.odb]
set spef_file [setting_from_env DSC_CHECK_SPEF $pnr_dir/6_final.spef]

proc fail {message} {
  puts "FAIL macro_interfaces: $message"
  exit 1
}

# One corner a session, because clock latencies of several corners loaded together mix in
# the propagated clock arrivals.
set corner [setting_from_env DSC_CORNER ""]
set corner_libs [dict create slow $slow_libs fast $fast_libs]
set corner_labels [dict create slow SS fast FF]
if {![dict exists $corner_libs $corner]} {
  fail "DSC_CORNER is '$corner', not one of [dict keys $corner_libs]"
}
set label [dict get $corner_labels $corner]
set libs [dict get $corner_libs $corner]

foreach file [concat [list $design_file $spef_file] $sdc_files $libs] {
  if {$file eq "" || ![file readable $file]} {
    fail "input [expr {$file eq "" ? "missing" : $file}] cannot be read"
  }
}
if {[file extension $design_file] ne ".odb"} {
  fail "$design_file is not a database (.odb)"
}

# An untimed pin reads as INF, which Tcl takes for a number, so it is caught by its size.
proc timed {slack} {
  return [expr {[string is double -strict $slack] && abs($slack) < 1e20}]
}

# worst slack of one side over a group of pins, or nothing when no pin of it is timed
proc worst_pin {pins side} {
  set worst {}
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {[timed $slack] && ($worst eq {} || $slack < [lindex $worst 0])} {
      set worst [list $slack $pin]
    }
  }
  return $worst
}

proc endpoint_name {pin side} {
  set path [lindex [find_timing_paths -through $pin -path_delay $side -group_path_count 1] 0]
  if {$path eq ""} {
    return [get_full_name $pin]
  }
  return [get_full_name [get_property $path endpoint]]
}

try {
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $design_file
  read_spef $spef_file
  set ::clock_tree_built 1
  foreach sdc $sdc_files {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]

  # groups of pins: name, pins, estimate flag
  set groups {}

  # adc samples, every data output of the macro
  set adc_cells [get_cells -quiet -hierarchical -filter "ref_name == $adc_master"]
  if {[llength $adc_cells] != 1} {
    fail "[llength $adc_cells] instances of $adc_master, not one"
  }
  set adc_name [get_full_name [lindex $adc_cells 0]]
  set samples {}
  foreach pin [get_pins -of_objects $adc_cells -filter "direction == output"] {
    if {![sta::is_clock $pin]} {
      lappend samples $pin
    }
  }
  lappend groups [list "$adc_name samples" $samples 0]

  # sram pins by memory group and pin kind, clock pins aside
  set memory_pins {}
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $sram_master"] {
    set name [get_full_name $cell]
    regexp {^[^.\[]+} $name memory_group
    if {$memory_group ni [dict values $sram_groups]} {
      fail "$name belongs to no memory group of [dict values $sram_groups]"
    }
    foreach pin [get_pins -of_objects $cell] {
      set direction [get_property $pin direction]
      if {$direction ni {input output} || [sta::is_clock $pin]} {
        continue
      }
      regsub {\[\d+\]$} [get_property $pin lib_pin_name] {} kind
      dict lappend memory_pins [list $memory_group $direction $kind] $pin
    }
  }
  foreach memory_group [dict values $sram_groups] {
    set keys [lsort [dict keys $memory_pins [list $memory_group *]]]
    if {[llength $keys] == 0} {
      lappend groups [list "$memory_group $sram_master" {} 1]
    }
    foreach key $keys {
      lappend groups [list "$memory_group [lindex $key 2]" [dict get $memory_pins $key] 1]
    }
  }

  puts "macro_interfaces: [file tail $design_file] with [file tail $spef_file], func mode, $label corner"
  set row "%-22s %-6s %5s %9s %9s  %-8s  %-44s %s"
  puts [format $row interface corner pins "setup ps" "hold ps" basis "worst setup endpoint" \
    "worst hold endpoint"]

  set problems {}
  set worsts {}
  foreach group $groups {
    lassign $group name pins estimate
    set basis [expr {$estimate ? "estimate" : "views"}]
    set untimed 0
    foreach pin $pins {
      if {![timed [get_property $pin slack_max]] || ![timed [get_property $pin slack_min]]} {
        incr untimed
      }
    }
    set setup [worst_pin $pins max]
    set hold [worst_pin $pins min]
    set columns [list $name $label [llength $pins]]
    foreach worst [list $setup $hold] {
      lappend columns [expr {$worst eq {} ? "none" : [format %.1f [lindex $worst 0]]}]
    }
    lappend columns $basis
    foreach worst [list $setup $hold] side {max min} {
      lappend columns [expr {$worst eq {} ? "-" : [endpoint_name [lindex $worst 1] $side]}]
    }
    puts [format $row {*}$columns]

    if {[llength $pins] == 0} {
      lappend problems "$name matches no pin"
    } elseif {$untimed > 0} {
      lappend problems "$name has $untimed of [llength $pins] pins without a setup or hold check"
    }
    foreach worst [list $setup $hold] word {setup hold} {
      if {$worst eq {}} {
        continue
      }
      set slack [lindex $worst 0]
      if {$slack < 0} {
        lappend problems [format "%s %s slack %.1f ps" $name $word $slack]
      }
      set figure [format "%.1f ps at %s%s" $slack $name [expr {$estimate ? " (estimate)" : ""}]]
      if {![dict exists $worsts $word] || $slack < [lindex [dict get $worsts $word] 0]} {
        dict set worsts $word [list $slack $figure]
      }
    }
  }
  puts "Rows marked estimate rest on the typical-only view of $sram_master."
} on error {message} {
  fail $message
}

if {[llength $problems] > 0} {
  foreach problem $problems {
    puts "  $problem"
  }
  fail "$label corner, [llength $problems] problems"
}
puts "PASS macro_interfaces: $label corner, [llength $groups] groups, worst setup [lindex [dict get $worsts setup] 1],\
  worst hold [lindex [dict get $worsts hold] 1]"
