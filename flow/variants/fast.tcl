# Release 1.4, the 1.1 GHz speed grade of the low-power block: the settings of release 1.3
# (and through them the floorplan of release 1.2) read first, then what differs from them.
# The word period itself is set in the grade's own constraints, read ahead of the shared ones.
source $flow_dir/variants/low_power.tcl

# The same outline is filled a little more, since synthesis and repair at the shorter period
# size up the loop's logic. The band is centred on this block's own first placement (69.06%
# at global placement in run r24), and the check reports 1.3's figure beside it.
set utilization_target 0.691
set reference_utilization {{release 1.3} 0.6898}
