sta::suppress_msg 1214

read_liberty $::env(VIEWS_LIB)
read_verilog $::env(VIEWS_NETLIST)
link_design views_harness
set_cmd_units -time ps -capacitance fF

proc fact {args} { puts "fact [join $args \t]" }

# pins and arcs as the library states them
set cell [get_lib_cells */turda_adc]
fact cells [llength $cell]
fact area [get_property $cell area]
foreach port [get_lib_pins */turda_adc/*] {
  if {[$port is_bus]} continue
  fact pin [get_name $port] [get_property $port direction] [get_property $port is_clock] [get_property $port capacitance]
}
foreach arcs [$cell timing_arc_sets] {
  fact arc [get_name [$arcs from]] [get_name [$arcs to]] [$arcs role]
}

# arrival and slew at the data pins, 10 fF each
set outputs [get_ports -filter "direction == output"]
create_clock -name wclk -period 1000 [get_pins u_adc/clk]
set_load 10 $outputs
set_output_delay -clock wclk 0 [get_ports -filter "direction == output && name != clk"]
foreach pin [get_pins -of_objects [get_cells u_adc] -filter "direction == output"] {
  set name [get_property $pin lib_pin_name]
  if {$name eq "clk"} continue
  set port [get_ports [get_name [get_nets -of_objects $pin]]]
  foreach side {max min} {
    set path [lindex [find_timing_paths -to $port -path_delay $side] 0]
    if {$path eq ""} {
      fact arrival $name $side none
      continue
    }
    fact arrival $name $side [get_property [lindex [get_property $path points] end] arrival]
  }
  fact slew $name [get_property $pin slew_min] [get_property $pin slew_max]
}

# supply current as the timer sees it
lassign [sta::instance_power [get_cells u_adc] [lindex [sta::scenes] 0]] internal switching leakage total
fact leakage_w $leakage
