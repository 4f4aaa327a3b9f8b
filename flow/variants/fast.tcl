# Release 1.4, the 1.1 GHz speed grade of the low-power block: the settings of release 1.3
# (and through them the floorplan of release 1.2) read first, then what differs from them.
# The word period itself is set in the grade's own constraints, read ahead of the shared ones.
source $flow_dir/variants/low_power.tcl
