# Router options beyond OpenROAD's

# The flow scripts splice these lists into the commands of the same name, and run the
# plain OpenROAD commands when this file is not given.

# Bound the skew, which the tree builder would otherwise spend on data paths
set pnr_options(clock_tree_synthesis) [list -max_skew $::clock_max_skew]

# Aim ends that miss hold past the margin, and pad none that meet it
# Without -hold_missed_only, -hold_beyond lifts every end under it: one end that missed at
# global route brought 541 buffers.
set pnr_options(repair_hold) [list -hold_beyond $::hold_beyond -hold_missed_only]

# Pad ends under the routed margin up to it and no further
set pnr_options(repair_routed_hold) [list -hold_missed_only]

# Buffer and repair the nets of ports under case analysis too
# Both modes hold scan_en and scan_mode constant, and without this the repair leaves their
# trees alone while sign-off still limits their slew.
set pnr_options(repair_design) [list -case_ports]
