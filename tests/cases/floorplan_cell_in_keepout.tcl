foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_IN)

# One scan flop moved to the middle of the fuse keep-out in the southwest corner
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if { [$inst findITerm SI] != "NULL" } {
    $inst setLocation [expr {[$core xMin] + int(0.09 * [$core dx])}] [expr {[$core yMin] + int(0.11 * [$core dy])}]
    puts "moved [$inst getName] into the keep-out"
    break
  }
}
write_def $::env(DEF_OUT)
