# Release 1.3, the compact block with register clock gates: the floorplan of release 1.2
# unchanged, read first, and what differs from it.
source $flow_dir/variants/compact.tcl

# Shift-mode hold on the routed layout is repaired to 5 ps rather than the 15 ps that the
# shared settings keep for placement estimates. Sign-off read FF hold 1.2 ps below the
# flow's figure in the runs of release 1.2, so 5 ps leaves room for that and saves most of the
# buffers that the wider margin added on the AHB inputs.
set routed_shift_hold_margin 5

# Clock gates take the place of hold multiplexers, so the same outline is filled less than
# in release 1.2. The band is centred on this block's own first placement (68.98% at
# global placement in run r19), and the check reports 1.2's figure beside it.
set utilization_target 0.690
set reference_utilization {{release 1.2} 0.6907}
