# Rule 1 keeps the offset run count. Four spare flops keep the count base of the last
# accepted window, and where the registered code of that window is a rule-1 defect away
# from window 0, the count reads them instead of offset_run. The select sits on the count's
# own path out of the registers, so the rule-1 term into offset_run gains no load and no
# level.

# classifier registers and the window gate's enable, which is the accept pulse
set offset [lmap bit {0 1 2 3} {register "u_class.offset_run\[$bit\]"}]
set code [lmap bit {86 87} {register "u_class.win\[$bit\]"}]
set index [lmap bit {70 71 72 73 74 75 76} {register "u_class.win\[$bit\]"}]
set accept [pin_net [instance u_clkrst.u_cg_class_window.u_cell] ENA]
set offset_n [lmap inst $offset {pin_net $inst QN}]
set code_n [lmap inst $code {pin_net $inst QN}]
set index_n [lmap inst $index {pin_net $inst QN}]
lassign [centroid [concat $offset $code $index]] x y

# select: win.code is 01 and win.index is not 0
set accept_n [new_net eco2_accept_n]
gate inv_(small|large) $x $y [list A $accept Y $accept_n]
set code_0 [new_net eco2_code_0]
gate inv_(small|large) $x $y [list A [lindex $code_n 0] Y $code_0]
set not_rule_1 [new_net eco2_not_rule_1]
gate nand_\[01\] $x $y [list A $code_0 B [lindex $code_n 1] Y $not_rule_1]
set low_pairs {}
foreach {first second} {0 1 2 3 4 5} {
  set pair [new_net eco2_index_$first$second]
  gate nand_\[01\] $x $y [list A [lindex $index_n $first] B [lindex $index_n $second] Y $pair]
  lappend low_pairs $pair
}
set index_6 [new_net eco2_index_6]
gate inv_(small|large) $x $y [list A [lindex $index_n 6] Y $index_6]
set index_low [new_net eco2_index_low]
gate nor_\[01\] $x $y [list A [lindex $low_pairs 0] B [lindex $low_pairs 1] Y $index_low]
set index_high [new_net eco2_index_high]
gate nor_\[01\] $x $y [list A [lindex $low_pairs 2] B $index_6 Y $index_high]
set keep_n [new_net eco2_keep_n]
gate ao21 $x $y [list A1 $index_low A2 $index_high B $not_rule_1 Y $keep_n]
set keep [new_net eco2_keep]
gate inv_(small|large) $x $y [list A $keep_n Y $keep]

# count base: kept flops and the count that the next window reads
foreach bit {0 1 2 3} {
  set count_n [new_net eco2_run_count_n_$bit]
  set kept_n [new_net eco2_kept_run_n_$bit]
  set kept_next [new_net eco2_kept_run_next_$bit]
  puts "offset_run\[$bit\]: [move_loads [lindex $offset_n $bit] $count_n] loads moved to the count"
  gate ao22_\[01\] $x $y [list A1 $keep A2 $kept_n B1 $keep_n B2 [lindex $offset_n $bit] Y $count_n]
  if {$bit < 2} {
    gate aoi22 $x $y [list A1 $accept A2 $count_n B1 $accept_n B2 $kept_n Y $kept_next]
  } else {
    gate oai22 $x $y [list A1 $accept_n A2 $count_n B1 $accept B2 $kept_n Y $kept_next]
  }
  gate flop_\[01\] $x $y [list D $kept_next QN $kept_n]
}

# ID bit 0: a spare tie-high takes over the revision tie's net, which stays wired to its load.
# The revision tie keeps a net of its own, with no load.
set revision_tie [instance "u_ahb.u_revision.g_bit\[0\].g_low.u_tie"]
set bit_0 [pin_net $revision_tie L]
lassign [centre $revision_tie] tie_x tie_y
set tie_high [spare tie_high $tie_x $tie_y]
attach $revision_tie L [new_net eco2_revision_0_unused]
take_tie_high $tie_high $bit_0
