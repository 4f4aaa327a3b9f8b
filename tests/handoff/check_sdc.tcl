source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow settings.tcl]
sta::suppress_msg 9716

set handoff_dir [file normalize [setting_from_env DSC_HANDOFF_DIR $project_root/build/handoff]]
set mode [setting_from_env DSC_MODE func]
set sdc $handoff_dir/${design}_$mode.sdc
set project_sdcs [dict get [dict create func $sdc_files shift $shift_sdc_files] $mode]

set failures 0
proc check {condition text} {
  set ok [uplevel 1 [list expr $condition]]
  puts [expr {$ok ? "ok    $text" : "FAIL  $text"}]
  if {!$ok} {
    incr ::failures
  }
  return $ok
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc main {} {
  global sdc mode project_sdcs design handoff_dir slow_libs

  # text that leans on nothing outside the file
  set text [read_text $sdc]
  set paths [regexp -all -inline -line {(?:^|[\s\{\["'=])/[\w.-]+(?:/[\w.-]+)*} $text]
  check {[llength $paths] == 0} "$mode constraints name no path of this machine[expr {[llength $paths] ? ": [lrange $paths 0 2]" : ""}]"
  set sources [regexp -all -inline -line {^\s*source\M.*$} $text]
  check {[llength $sources] == 0} "$mode constraints source no file[expr {[llength $sources] ? ": [lrange $sources 0 2]" : ""}]"

  # the clocks that the project's constraints create
  set planned {}
  foreach path $project_sdcs {
    foreach {-> name} [regexp -all -inline {create_(?:generated_)?clock\s[^\n]*-name\s+(\S+)} [read_text $path]] {
      lappend planned $name
    }
  }

  # read alone beside the netlist and the slow cells
  foreach lib $slow_libs {
    read_liberty $lib
  }
  read_verilog $handoff_dir/$design.v
  link_design $design
  set log ""
  set failed [catch {with_output_to_variable log { read_sdc $sdc }} message]
  check {!$failed} "$mode constraints load[expr {$failed ? ": $message" : ""}]"
  set complaints [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $log]
  check {[llength $complaints] == 0} "$mode constraints load without a warning[expr {[llength $complaints] ? ": [join [lrange $complaints 0 4] {; }]" : ""}]"
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  check {$clocks eq [lsort $planned]} "$mode constraints create the clocks $clocks, the project's create [lsort $planned]"
}

if {[catch main message]} {
  check 0 "the check could not run: $message"
}
puts [expr {$failures ? "constraints check FAILED ($failures)" : "constraints check passed"}]
exit [expr {$failures ? 1 : 0}]
