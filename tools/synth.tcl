# Words from tools.mk: name=value
foreach word $argv {
  set at [string first = $word]
  set arg([string range $word 0 [expr {$at - 1}]]) [string range $word [expr {$at + 1}] end]
}
foreach name {top files sdc out dont_use libs threads} {
  if {![info exists arg($name)]} { error "synth.tcl: $name=... is missing" }
}

proc read_words {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return [regexp -all -inline {\S+} $text]
}

set_thread_count $arg(threads)

# LIBRARIES
# Standard cells first, since the first file sets the units (ps, fF); macros last
foreach lib $arg(libs) {
  read_liberty $lib
}

# The approved list, plus sequential cells that the scan swap can't replace; scan flops come in with the flow
set barred [read_words $arg(dont_use)]
lappend barred SDF* DFFHQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
set_dont_use $barred

# DESIGN
set sources {}
foreach word [read_words $arg(files)] {
  if {[string match +incdir+* $word]} {
    lappend sources -include [string range $word 8 end]
  } else {
    lappend sources $word
  }
}
read_rtl -top $arg(top) {*}$sources
set_reset_inputs {core_rst_n vid_rst_n fabric_rst_n}

# Registers keep their names and polarity so that equivalence and the layout's scripts find them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $arg(sdc)

# An always-enabled clock gate would otherwise be removed as a wire
set_dont_touch [get_cells *u_icg]

# SYNTHESIS
file mkdir $arg(out)
synthesize -stages $arg(out)/stages

# REPORTS
report_results > $arg(out)/results.txt
report_cell_usage > $arg(out)/cell_usage.txt
report_checks -path_count 4 > $arg(out)/paths.txt
report_estimate > $arg(out)/estimate.txt

write_netlist $arg(out)/$arg(top).v
