set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

proc microns { dbu } {
  return [ord::dbu_to_microns $dbu]
}

proc ports { pattern } {
  return [lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
}

# Extent of the banks whose instance names match a pattern
proc bank_box { pattern } {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      set box [$inst getBBox]
      lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] \
                          [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  if { $boxes == {} } {
    utl::error FLW 930 "No bank matches $pattern."
  }
  return [list \
    [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] \
    [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]]
}

proc constrain { edge from to patterns { ordered 1 } } {
  set names {}
  foreach pattern $patterns {
    set matched [ports $pattern]
    if { $matched == {} } {
      utl::error FLW 931 "No port matches $pattern."
    }
    lappend names {*}$matched
  }
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $from $to]
  if { $ordered } {
    set_io_pin_constraint -group -order -pin_names $names
  }
}

# Fuse keep-out extent, from the hard blockage in the southwest corner
set keepout_x 0
set keepout_y 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box xMin] <= [$die xMin] && [$box yMin] <= [$die yMin] } {
    set keepout_x [microns [$box xMax]]
    set keepout_y [microns [$box yMax]]
  }
}
if { $keepout_x == 0 } {
  utl::error FLW 932 "The fuse keep-out blockage is missing."
}

set die_west [microns [$die xMin]]
set die_east [microns [$die xMax]]
lassign [bank_box *u_cur_store*] current_west row_south current_east
lassign [bank_box *u_ref_store*] reference_west - reference_east
lassign [bank_box *u_above_store*] above_west

# NORTH: MEMORY STREAMS
# Plane writes leave over the west end, near the plane generator. Current and
# reference reads enter over their own banks and drop through the banks'
# channels. Field vectors come in and go out at the east end, above the
# field and row-above banks.
set current_middle [expr {($current_west + $current_east) / 2}]
set reference_middle [expr {($reference_west + $reference_east) / 2}]
set reference_split [expr {$reference_west + 0.75 * ($reference_east - $reference_west)}]
set vector_split [expr {($reference_split + $die_east) / 2}]

constrain top [expr {$die_west + 1}] [expr {$current_middle - 1}] {plane_wr_*}
constrain top [expr {$current_middle + 1}] [expr {$reference_west - 1}] {cur_rd_*}
constrain top [expr {$reference_west + 1}] [expr {$reference_split - 1}] {ref_rd_*}
constrain top [expr {$reference_middle - 1}] [expr {$reference_middle + 1}] {core_clk core_rst_n}
constrain top [expr {$reference_split + 1}] [expr {$vector_split - 1}] {vec_out_*}
constrain top [expr {$vector_split + 1}] [expr {$die_east - 1}] {vec_in_*}

# WEST: LUMA
# Between the keep-out and the bank row, beside the plane generator
constrain left [expr {$keepout_y + 2}] [expr {$row_south - 2}] {vid_clk vid_rst_n luma_*}

# SOUTH: AHB-LITE AND SCAN
# East of the keep-out, beside the register file. Scan ports take the stretch
# up to the row-above bank, unordered, so that each lands near its chain end.
set south_split [expr {$keepout_x + 0.65 * ($above_west - $keepout_x)}]
constrain bottom [expr {$keepout_x + 2}] [expr {$south_split - 1}] {fabric_clk fabric_rst_n ahb_*}
constrain bottom [expr {$south_split + 1}] [expr {$above_west - 2}] {scan_en scan_in* scan_out*} 0
