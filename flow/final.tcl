# PARASITICS BY CORNER
# The extracted file is read for each corner on its own, so that the fast
# corner is timed with it too.
set spef $::env(RESULTS_DIR)/6_final.spef
read_spef -corner slow $spef
read_spef -corner fast $spef

set stage 6_final
source [file join [file dirname [info script]] stage_report.tcl]
