# Release 1.5, revision A: the block of release 1.4 laid out again with a pool of spare
# cells for metal-only fixes. The settings of release 1.4 (and through them those of 1.3
# and 1.2) are read first, then what differs from them.
source $flow_dir/variants/fast.tcl

# The band is centred on this block's own first placement (68.92% at global placement),
# which the spares, added after it, do not enter. The check reports 1.4's figure beside it.
set utilization_target 0.689
set reference_utilization {{release 1.4} 0.6906}

# spare pool, made after global placement
set spare_pool 1
set spare_pitch 20.0
set spare_gap_offset 4.0
set spare_clock_gate u_clkrst.u_gate_free.u_cell
set spare_revision_ties u_ahb.u_revision.*
set spare_revision_unit u_ahb

# the floorplan check's bars
set spare_group_count 43
set spare_reach_limit 22.0
set spare_tie_reach 5.0

# A group gives a select in one non-inverting level (AO21, AO22) and state on the word
# clock's free branch. It holds no clock gate, since a metal-only fix keeps the tree. The
# flops are of the highest threshold, which leakage recovery would give them anyway, since
# they stay free of dont_touch for the clock tree builder.
set spare_group {
  inv_small  INVx1_ASAP7_75t_L
  inv_large  INVx3_ASAP7_75t_L
  buf_small  BUFx2_ASAP7_75t_L
  buf_large  BUFx4_ASAP7_75t_L
  nand_0     NAND2x1_ASAP7_75t_L
  nand_1     NAND2x1_ASAP7_75t_L
  nor_0      NOR2x1_ASAP7_75t_L
  nor_1      NOR2x1_ASAP7_75t_L
  ao21       AO21x1_ASAP7_75t_L
  ao22_0     AO22x1_ASAP7_75t_L
  ao22_1     AO22x1_ASAP7_75t_L
  aoi22      AOI22x1_ASAP7_75t_L
  oai22      OAI22x1_ASAP7_75t_L
  xor        XOR2x1_ASAP7_75t_L
  flop_0     DFFHQNx1_ASAP7_75t_R
  flop_1     DFFHQNx1_ASAP7_75t_R
  tie_high   TIEHIx1_ASAP7_75t_L
  tie_low    TIELOx1_ASAP7_75t_L
}

# Every other input is tied low. The tie-high drives one, so that its pin is wired and keeps
# a way in that a fix can take; an unwired pin is often shut in by the routing over it.
set spare_high_inputs {xor B}
