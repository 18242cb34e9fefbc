source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set stage 3_place
source [file join [file dirname [info script]] stage_report.tcl]
