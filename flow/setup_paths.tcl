# Worst setup paths of a layout stage, one per endpoint, as JSON for
# scripts/setup_classes.py. Functional mode at the slow corner, with the
# speed grade that SPEED_GRADE names.
#   ODB_FILE     the stage's database
#   PARASITICS   "placement" (ideal clocks, placement estimates) or a SPEF
#                file of the stage (propagated clocks)
#   LIB_FILES    the slow corner's Liberty, macros' views last
#   SDC_FILE     the functional constraints
#   PLATFORM_RC  the platform's wire and layer resistance and capacitance
#   PATH_COUNT   paths per path group
#   OUT_FILE     the JSON report
foreach name {ODB_FILE PARASITICS LIB_FILES SDC_FILE PLATFORM_RC PATH_COUNT OUT_FILE SPEED_GRADE} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "setup_paths: ERROR $name is not set"
    exit 1
  }
}
foreach file [list $::env(ODB_FILE) $::env(SDC_FILE) {*}$::env(LIB_FILES)] {
  if { ![file readable $file] } {
    puts "setup_paths: ERROR $file is missing"
    exit 1
  }
}
read_db $::env(ODB_FILE)
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
if { $::env(PARASITICS) == "placement" } {
  source $::env(PLATFORM_RC)
  read_sdc $::env(SDC_FILE)
  estimate_parasitics -placement
} else {
  if { ![file readable $::env(PARASITICS)] } {
    puts "setup_paths: ERROR $::env(PARASITICS) is missing"
    exit 1
  }
  set ::clock_tree_built 1
  read_spef $::env(PARASITICS)
  read_sdc $::env(SDC_FILE)
}
report_checks -path_delay max -group_path_count $::env(PATH_COUNT) -endpoint_path_count 1 \
  -format json > $::env(OUT_FILE)
report_tns
report_wns
