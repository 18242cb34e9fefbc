# Views of the routed block for chip integration, one corner a session.
# With several corners loaded the fast view would take the slow corner's
# clock-to-output, which hides hold misses at the chip level.

read_db $::env(ODB_FILE)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# CONSTRAINTS
# The mode's own file with the tree in place and without the port drivers,
# whose delay would otherwise sit inside every input arc of the model. It is
# read after the parasitics, so that the port budgets count from a register
# near the mean clock arrival of the routed block, as in sign-off; read first,
# it chose its reference registers on timing without wires.
set ::clock_tree_built 1
set ::ideal_input_drive 1
read_spef $::env(SPEF_FILE)
read_sdc $::env(MODE_SDC)

# VIEWS
source $::env(HANDOFF_SETUP)
set out $::env(OUT_DIR)
set design [[ord::get_db_block] getName]
# The library's name: LIBRARY_NAME where the caller gives one (a speed grade's
# functional views), else the design and the corner.
set library ${design}_$::env(CORNER)
if {[info exists ::env(LIBRARY_NAME)] && $::env(LIBRARY_NAME) ne ""} {
  set library $::env(LIBRARY_NAME)
}
write_timing_model -library_name $library $out/${design}_$::env(CORNER).lib

if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  write_sdc $out/${design}_$::env(MODE).sdc
}
