# ----------------------------------------------------------------------------
# global_place_post.tcl  Scan stitching and spare gates after global placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
