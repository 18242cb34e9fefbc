# Parasitics are estimated from placement, because taking out buffers leaves
# the extracted file without the merged nets.
set_thread_count 1
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
source $::env(PLATFORM_RC)
set ::clock_tree_built 1
set ::scan_en_free 1
read_sdc $::env(SDC_FILE)
unset_path_exceptions -hold -from [get_ports {core_rst_n vid_rst_n fabric_rst_n}]
estimate_parasitics -placement

proc worst_end { args } {
  set worst ""
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    if { ![$path_end is_unconstrained] && ($worst == "" || [$path_end slack] < [$worst slack]) } {
      set worst $path_end
    }
  }
  if { $worst == "" } {
    puts "ERROR: no hold path $args"
    exit 1
  }
  return $worst
}

# SAMPLE
# Chains from the flow view's table at the fast corner
set step $::env(SAMPLE_STEP)
set in [open $::env(CHAIN_TABLE)]
gets $in
set sample {}
set index 0
while { [gets $in line] >= 0 } {
  if { $index % $step == 0 } {
    lassign [split $line \t] chain - members
    set members [split $members ,]
    set path_end [worst_end -through [get_pins $chain/A]]
    set chain_delay 0.0
    set previous ""
    foreach point [$path_end points] {
      set pin [$point pin]
      if { ![$pin is_top_level_port] && [get_full_name [$pin instance]] in $members
           && [get_property $pin direction] == "output" } {
        set chain_delay [expr {$chain_delay + [$point arrival] - $previous}]
      }
      set previous [$point arrival]
    }
    lappend sample [list $chain $members [get_full_name [$path_end pin]] \
      [expr {([$path_end slack] - $chain_delay) * 1e12}]]
  }
  incr index
}
close $in

# REMOVAL
set cells {}
foreach item $sample {
  foreach member [lindex $item 1] {
    lappend cells [get_cells $member]
  }
}
remove_buffers $cells
estimate_parasitics -placement

set out [open $::env(OUT_FILE) w]
puts $out "chain\tbuffers\tendpoint\testimate_ps\tremoved_ps"
foreach item $sample {
  lassign $item chain members endpoint estimate
  if { [get_cells -quiet $members] != {} } {
    set removed kept
  } else {
    set removed [format %.2f [expr {[[worst_end -to [get_pins $endpoint]] slack] * 1e12}]]
  }
  puts $out [format "%s\t%d\t%s\t%.2f\t%s" $chain [llength $members] $endpoint $estimate $removed]
}
close $out
