# After the tree: scan chains in clock order, then the partitions' common
# post-tree steps

source [file join [file dirname [info script]] scan_reorder.tcl]
source [file join [file dirname [info script]] .. common cts_post.tcl]
