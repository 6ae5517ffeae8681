# SCAN ENABLE TREE
# Repair during global placement buffers scan_en as a chain of some 3,600
# cells, which the tree step takes down and builds again as a tree of
# clusters. The tree is built here already, so that the placed layout carries
# only the cells that stay.
set block [ord::get_db_block]
source [file join [file dirname [info script]] clusters.tcl]
source [file join [file dirname [info script]] scan_enable_tree.tcl]
