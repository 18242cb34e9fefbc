proc time_ps {seconds} { format %.3f [sta::time_sta_ui $seconds] }

proc emit {args} { puts $::out [join $args \t] }

# Worst setup and hold path of each port, from the port for inputs and to it for outputs
proc report_ports {} {
  set timed_inputs [lmap port [all_inputs -no_clocks] { get_full_name $port }]
  foreach port [lsort -command {apply {{a b} { string compare [get_full_name $a] [get_full_name $b] }}} [get_ports *]] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    if {$direction eq "input" && $name ni $timed_inputs} {
      emit port $name $direction clock
      continue
    }
    if {$direction eq "output"} {
      with_output_to_variable report [list report_arrival -digits 4 $port]
      set early {}
      set late {}
      foreach {-> first last} [regexp -all -inline {[rf] ([-0-9.]+):([-0-9.]+)} $report] {
        lappend early $first
        lappend late $last
      }
      if {[llength $early]} {
        emit arrival $name [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
      } else {
        emit arrival $name none
      }
    }
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
      set worst {}
      foreach end [find_timing_paths $side $port -path_delay $delay] {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
      }
      if {$worst eq ""} {
        emit port $name $direction $check none
        continue
      }
      set other [expr {$direction eq "input" ? [get_property $worst endpoint] : [get_property $worst startpoint]}]
      set figures [list [format %.3f [get_property $worst slack]] [time_ps [$worst data_arrival_time]] \
        [time_ps [$worst data_required_time]]]
      set other [get_full_name $other]

      # The path end has no property for the credit, so it is read from a report. A report
      # deletes the path ends found before it, so none is used after this.
      set crpr 0.000
      if {$direction eq "output"} {
        with_output_to_variable report [list report_checks -to $port -path_delay $delay -format json]
        if {![regexp {"crpr": ([-0-9.e+]+)} $report -> credit]} { error "no reconvergence credit for $name: $report" }
        set crpr [time_ps $credit]
      }
      emit port $name $direction $check {*}$figures $crpr $other
    }
  }
}

# Clock arrival at each reference pin of the port delays, early and late, for the view session
proc report_references {sdc_text} {
  foreach pin [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $sdc_text]] {
    regexp {\{([^\}]+)\}} $pin -> pin
    with_output_to_variable report [list report_arrival -digits 4 [get_pins $pin]]
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $report -> clock early late]} {
      error "no rising clock arrival at reference pin $pin: $report"
    }
    emit reference $pin $clock $early $late
  }
}

# The hand-off constraints less what names the block's inside; the delays of ports are moved
# by the clock arrival at their reference pin, which the view has no pin for
proc view_constraints {sdc_text references out_file} {
  set kept {}
  foreach line [split [string map [list "\\\n" " "] $sdc_text] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set command [lindex [split $line] 0]
    switch -- $command {
      current_design {}
      create_clock -
      set_clock_uncertainty -
      set_propagated_clock -
      set_load {
        lappend kept $line
      }
      set_case_analysis {
        if {![string match {*\[get_ports *} $line]} { error "case analysis off the ports: $line" }
        lappend kept $line
      }
      set_timing_derate {
        if {[string match {*get_lib_cells*} $line]} {
          emit dropped $command [regexp -inline {get_lib_cells \{[^\}]+\}} $line]
        } else {
          lappend kept $line
        }
      }
      set_input_delay -
      set_output_delay {
        if {[regexp {^(\S+) (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> command value middle pin rest]} {
          if {![dict exists $references $pin]} { error "no arrival for reference pin $pin" }
          lassign [dict get $references $pin] early late
          set sides [regexp -all -inline -- {-max|-min} "$middle $rest"]
          if {![llength $sides]} { set sides {-max -min} }
          foreach side $sides {
            # An input launches at the reference arrival, and an output is captured there
            if {$command eq "set_input_delay"} {
              set moved [expr {$value + ($side eq "-max" ? $late : $early)}]
            } else {
              set moved [expr {$value - ($side eq "-max" ? $early : $late)}]
            }
            set words [string map {" -max " " " " -min " " "} " $middle$rest"]
            lappend kept "$command [format %.4f $moved] $side[string trimright $words]"
          }
        } else {
          lappend kept $line
        }
      }
      set_max_delay -
      set_min_delay -
      set_false_path -
      set_multicycle_path {
        foreach port [regexp -all -inline {get_ports \{[^\}]+\}} $line] {
          emit exception [lindex $port 1] $command
        }
        emit dropped $command
      }
      default {
        error "constraint that the view check does not read: [string range $line 0 120]"
      }
    }
  }
  set file [open $out_file w]
  puts $file [join $kept \n]
  close $file
}

# FLAT OR VIEW SESSION
set ::out [open $::env(OUT_FILE) w]
set sdc_file [open $::env(SDC_FILE)]
set sdc_text [read $sdc_file]
close $sdc_file

if {$::env(SESSION) eq "flat"} {
  # A DEF stands in for the database in timers that can't read the router's
  if {[info exists ::env(DEF_FILE)]} {
    foreach lef $::env(LEF_FILES) {
      read_lef $lef
    }
    read_def $::env(DEF_FILE)
  } else {
    read_db $::env(ODB_FILE)
  }
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_sdc $::env(SDC_FILE)
  read_spef $::env(SPEF_FILE)
  if {[info exists ::env(HANDOFF_SETUP)]} {
    source $::env(HANDOFF_SETUP)
  }
  report_references $sdc_text
} else {
  read_liberty $::env(VIEW_LIB)

  # The block as the one cell of a wrapper with the same ports
  set cell [lindex [get_lib_cells */$::env(TOP)] 0]
  set widths {}
  set directions {}
  foreach pin [get_lib_pins [get_full_name $cell]/*] {
    set name [get_property $pin name]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      dict set widths $base [expr {max([dict exists $widths $base] ? [dict get $widths $base] : 0, $bit + 1)}]
    } else {
      set base $name
      dict set widths $base 0
    }
    dict set directions $base [get_property $pin direction]
  }
  set wrapper [file rootname $::env(OUT_FILE)].wrapper.v
  set file [open $wrapper w]
  puts $file "module view_top ([join [dict keys $widths] {, }]);"
  dict for {base width} $widths {
    puts $file "  [dict get $directions $base] [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$base;"
  }
  puts $file "  $::env(TOP) u_block ([join [lmap base [dict keys $widths] { string cat . $base ( $base ) }] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design view_top

  # References from the flat session of the same corner and mode
  set references {}
  set file [open $::env(REFERENCES)]
  foreach line [split [read $file] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "reference"} { dict set references [lindex $fields 1] [lrange $fields 3 4] }
  }
  close $file
  set view_sdc [file rootname $::env(OUT_FILE)].sdc
  view_constraints $sdc_text $references $view_sdc
  read_sdc $view_sdc
}

report_ports
emit end
close $::out
