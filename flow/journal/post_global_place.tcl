source $::env(PROJECT_DIR)/flow/scan_stitch.tcl
source $::env(PROJECT_DIR)/flow/journal/revision_place.tcl
