set flow_dir [file dirname [file normalize [info script]]]
set project_root [file dirname $flow_dir]

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# design and inputs
set design turda_dsc
set platform_dir [setting_from_env FLOW_HOME /opt/orfs/flow]/platforms/asap7
set netlist [setting_from_env DSC_NETLIST $project_root/build/synth/turda_dsc.v]
set sdc_files [setting_from_env DSC_SDC $project_root/constraints/func.sdc]
set shift_sdc_files [setting_from_env DSC_SDC_SHIFT $project_root/constraints/shift.sdc]
set adc_lef [setting_from_env DSC_ADC_LEF $project_root/views/turda_adc.lef]
set adc_lib [setting_from_env DSC_ADC_LIB $project_root/views/turda_adc_ss.lib]
set adc_lib_typical [setting_from_env DSC_ADC_LIB_TYPICAL $project_root/views/turda_adc_tt.lib]
set adc_lib_fast [setting_from_env DSC_ADC_LIB_FAST $project_root/views/turda_adc_ff.lib]
set pnr_dir [file normalize [setting_from_env DSC_PNR_DIR $project_root/build/pnr]]
set threads [setting_from_env DSC_THREADS 4]

# kit
set vt_flavors {R L SL}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavors {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_master fakeram_256x64
set sram_lef $platform_dir/lef/$sram_master.lef
set adc_master turda_adc

# cell libraries of a corner (SS, TT or FF) in every flavor
set lib_dir $platform_dir/lib/NLDM
proc corner_libs {corner} {
  set libs {}
  foreach vt $::vt_flavors {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                             SIMPLE 211120.lib.gz SEQ 220123.lib} {
      lappend libs $::lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release
    }
  }
  return $libs
}

# The slow corner is the one that placement times against. The clock tree and the repairs
# add the fast one for hold, and the typical one gives the clock slew. The memory has a
# typical view only.
set slow_libs [concat [corner_libs SS] $lib_dir/$sram_master.lib $adc_lib]
set typical_libs [concat [corner_libs TT] $lib_dir/$sram_master.lib $adc_lib_typical]
set fast_libs [concat [corner_libs FF] $lib_dir/$sram_master.lib $adc_lib_fast]

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

# rows and tracks
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tracks_tcl $platform_dir/openRoad/make_tracks.tcl

# signals stay on M1 to M7, M8 and M9 carry only the supplies
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# outline, frozen at RTL freeze
# The core leaves one row free at the top and the bottom, so that no rail reaches past
# the die. Utilization at global placement is held to the target by the floorplan check.
set die_area {0 0 229.824 153.090}
set core_area {0 0.270 229.824 152.820}
set aspect_ratio 1.5
set utilization_target 0.53
set utilization_tolerance 0.01

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# scan flops, plain master pattern to scan master
set scan_swaps {
  {DFFHQNx1_ASAP7_75t_(R|L|SL)} SDFHx1_ASAP7_75t_
  {DFFHQNx2_ASAP7_75t_(R|L|SL)} SDFHx2_ASAP7_75t_
  {DFFHQNx3_ASAP7_75t_(R|L|SL)} SDFHx3_ASAP7_75t_
  {DFFLQNx1_ASAP7_75t_(R|L|SL)} SDFLx1_ASAP7_75t_
  {DFFLQNx2_ASAP7_75t_(R|L|SL)} SDFLx2_ASAP7_75t_
  {DFFLQNx3_ASAP7_75t_(R|L|SL)} SDFLx3_ASAP7_75t_
}
set scan_enable_port scan_en
set scan_chain_count 8
set scan_stitched 1
set scan_lockup_master DLLx1_ASAP7_75t_R
set scan_port_buffer BUFx2_ASAP7_75t_R
set scan_column_width 6.0

# a synchronizer's first stage, with its instance path as the match, and its second stage
set synchronizer_first_stage {^(.*)\.meta\$}
set synchronizer_second_stage q

# the two reset synchronizers are the only flops left out of the chains
set unscanned_masters {DFFASRHQNx1_ASAP7_75t_*}

# ADC macro at the lower-left corner
set adc_origin {0 0}
set adc_size {30.0 48.0}
set adc_halo 6.0
set capture_strip 3.0

# SRAMs, statistics row under the defect-map row, pins facing a channel on their left
set sram_groups {
  statistics u_sram_stat
  defect_map u_sram_dmap
}
set sram_columns 8
set sram_channel 5.0
set sram_row_gap 5.0
set sram_row_halo 0.5
set sram_orientation R0

# Rows stand against the top or the bottom of the core, the first group of sram_groups
# lowest. In a row, each SRAM has a channel of its own on its left (pairs 0), or each
# pair of SRAMs faces one shared channel, the left one mirrored (pairs 1). Pairs stand
# back to back, their bus registers in a fence of the given size at the middle of the row,
# and the layers listed get no supply strap in a shared channel or this close to it.
set sram_rows_at top
set sram_pairs 0
set sram_pair_channel 7.0
set sram_pair_gap 1.0
set sram_launch_size {24.0 4.0}
set sram_channel_strap_layers {}
set sram_channel_strap_clearance 0.3
# the plan's Manhattan distance from a bus register to the farthest SRAM pin it drives
set sram_bus_reach 90.0

# macro origins on rows and on the M4 and M5 track grids, so that their pins sit on tracks
set macro_grid_x 0.432
set macro_grid_y 2.160

# straps of the power grid
set m5_strap_pitch 2.7
set m6_strap_pitch 5.4
set sram_strap_inset 1.5

# pin plan: group, side, port patterns, share of the side's span
set pin_groups {
  servo  left   {servo_*}                 0.60
  reset  left   {wresetn}                 0.05
  ahb    top    {hclk hresetn ahb_*}      0.70
  event  top    {evt_*}                   0.30
  test   bottom {scan_* test_mode}        1.00
}
set pin_edge_margin 1.0
set test_pin_span 40.0
# span of the top edge, from the left; empty: up to the SRAM rows, or the whole edge
set top_pin_span {}

# placement
set place_density 0.55
set worst_path_count 10
set spare_pool 0

# metal-only ECO: changed nets route on these layers, every other net is held
set metal_eco_layers M2-M3
set metal_eco_masks {V1 M2 V2 M3}
set metal_eco_anchor_length 0.5
set metal_eco_pin_layers {M1}
set metal_eco_joint_gap 18
set metal_eco_splice_kinds {DeadEnd Overlap}

# clock tree, all of SLVT cells
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_leaf_fanout 32
set clock_trunk_width *2
set clock_trunk_spacing *2

# Forwarded clocks: ps after the registers' mean at the port, and how far a tap may lie.
# Routed, the ports should lag by 18 ps at the slow corner, where the event outputs and the
# servo inputs keep equal hold at the fast one. Placement estimates read about 10 ps later.
set forwarded_clock_delay 28
set forwarded_clock_tolerance 5
set forwarded_clock_reach 40

# scan clock: delay cells ahead of a test mux, until the trees meet within the tolerance
set clock_delay_cell BUFx2_ASAP7_75t_R
set scan_tree_tolerance 10

# routing and sign-off views
set route_adjustment 0.10
set rcx_rules $platform_dir/rcx_patterns.rules
set klayout_tech $platform_dir/KLayout/asap7.lyt
set fill_cells {}
foreach vt $vt_flavors {
  lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}

# timing repair, in ps beyond the constraints
# Shift paths are repaired on placement estimates only, so they keep a wider hold margin.
set setup_margin 10
set hold_margin 10
set shift_hold_margin 15
set routed_shift_hold_margin $shift_hold_margin

# Electrical repair keeps 10% under the limits, since the routed wires and sign-off's own
# extraction raised one scan input's slew 5 ps over the 320 ps limit where the estimate
# was under it (r06).
set electrical_margin 10

# The functional constraints hold scan_en and the scan inputs at 0, which hides their nets
# from the repair, while sign-off judges slew on them too (37 pins over in r08, scan_en
# among them, which reaches every flop). They are set free for the repair and held again
# after it, so this runs in sessions of the functional constraints only.
proc repair_electrical {} {
  set scan_ports [get_ports [list $::scan_enable_port scan_in*]]
  unset_case_analysis $scan_ports
  repair_design -slew_margin $::electrical_margin -cap_margin $::electrical_margin
  set_case_analysis 0 $scan_ports
}

# A derivative's floorplan (outline, macro arrangement, pin edges, strap blockages) comes
# from its own settings, read last.
set variant [setting_from_env DSC_VARIANT ""]
if {$variant ne ""} {
  source $flow_dir/variants/$variant.tcl
}
