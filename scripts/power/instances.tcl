source [file join [file dirname [file normalize [info script]]] .. .. flow settings.tcl]
set_thread_count $threads

set out_dir [file normalize [setting_from_env DSC_POWER_DIR $project_root/build/power]]
set nets_file $out_dir/nets.tsv
if {![file readable $nets_file]} {
  puts "ERROR: no net activity at $nets_file"
  exit 1
}

# layout at the typical corner
foreach lib $typical_libs {
  read_liberty $lib
}
read_db $pnr_dir/6_final.odb
read_spef $pnr_dir/6_final.spef
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}

# activity of the workload
# The simulator's SAIF names nets, not pins, and the reader matches pins only, so every pin
# of a net gets its net's toggle rate and duty here.
set period [tcl::mathfunc::min {*}[lmap clock [all_clocks] {get_property $clock period}]]
set activity [dict create]
set table [open $nets_file]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line "\t"] net toggles duty duration
  dict set activity $net [list [expr {$toggles * $period / $duration}] $duty]
}
close $table

set missing [open $out_dir/nets_missing.txt w]
foreach net [get_nets *] {
  set name [string map {\\ ""} [get_name $net]]
  if {![dict exists $activity $name]} {
    puts $missing $name
    continue
  }
  lassign [dict get $activity $name] rate duty
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] > 0} {
    set_power_activity -pins $pins -activity $rate -duty $duty
  }
}
close $missing
foreach port [get_ports -quiet * -filter "direction==input"] {
  set name [get_name $port]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] rate duty
    set_power_activity -input_ports $port -activity $rate -duty $duty
  }
}
report_activity_annotation -report_unannotated > $out_dir/annotation.txt
report_power -digits 6 > $out_dir/report_power.txt

# Fill and tap cells carry no power in the kit's Liberty and are left out to keep the
# loop short. The split checks its sum against the design total above.
set scene [sta::cmd_scene]
set table [open $out_dir/instances.tsv w]
puts $table "instance\tcell\tsequential\tclock_net\tinternal_w\tswitching_w\tleakage_w\toutput_net\tclock\tloads"
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $cell]} {
    continue
  }
  set sequential [get_property [get_lib_cells -of_objects $inst] is_sequential]
  set clock_net 0
  set output_net ""
  set clock ""
  set loads {}
  foreach pin [get_pins -of_objects $inst] {
    set direction [get_property $pin direction]
    if {$direction eq "input" && [get_property $pin is_clock]} {
      foreach pin_clock [get_property $pin clocks] {
        set clock [get_name $pin_clock]
      }
    }
    if {$direction ne "output"} {
      continue
    }
    # an unused output (the CON or SN of an adder) has no net
    if {[catch {get_nets -of_objects $pin} net] || $net in {"" NULL}} {
      continue
    }
    if {[llength [get_property $pin clocks]] > 0} {
      set clock_net 1
    }
    if {$output_net eq ""} {
      set output_net [get_name $net]
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        lappend loads [get_name [get_cells -of_objects $load]]
      }
    }
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage
  puts $table [join [list [get_name $inst] $cell $sequential $clock_net $internal $switching $leakage \
    $output_net $clock [join [lsort -unique $loads] " "]] "\t"]
}
close $table

# clock sources, whose net toggles count the cycles
set sources [open $out_dir/clock_sources.tsv w]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[catch {get_name [get_nets -of_objects $source]} net] || $net eq ""} {
      set net [get_name $source]
    }
    puts $sources "[get_name $clock]\t$net\t[get_property $clock period]"
  }
}
close $sources
