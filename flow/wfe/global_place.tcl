# After global placement

# Scan chains, stitched on the placed flops
source [file join [file dirname [info script]] scan_stitch.tcl]
estimate_parasitics -placement

# Reset tree, built while the placement parasitics are still current
source [file join [file dirname [info script]] reset_tree.tcl]

# Supply pins of the port buffers and the tree's buffers
global_connect

# Later repair may add buffers on the tree's nets but must not remove or resize the tree's own. This comes after
# the supplies, because global_connect skips a dont_touch cell.
set_dont_touch $reset_buffers
