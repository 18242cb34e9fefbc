set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]

# FUSE KEEP-OUT
# The fuse bank owns the southwest corner: 18 % of the core width by 22 % of
# its height, measured from the core corner and extended out to the die edge.
# Its top edge stops 54 nm under a row boundary, so that the rail on that
# boundary keeps its spacing to the M1 and M2 obstructions and is built.
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set rail_clearance [ord::microns_to_dbu 0.054]

set keepout_width [expr {int(ceil(0.18 * [$core dx] / $site_width)) * $site_width}]
set keepout_rows [expr {int(ceil((0.22 * [$core dy] + $rail_clearance) / $row_height))}]
set keepout_xmax [expr {[$core xMin] + $keepout_width}]
set row_boundary [expr {[$core yMin] + $keepout_rows * $row_height}]
set keepout_ymax [expr {$row_boundary - $rail_clearance}]

odb::dbBlockage_create $block [$die xMin] [$die yMin] $keepout_xmax $keepout_ymax

foreach layer_name {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [$die xMin] [$die yMin] $keepout_xmax $keepout_ymax
}

utl::info FLW 901 "Fuse keep-out [ord::dbu_to_microns $keepout_width] x\
  [ord::dbu_to_microns [expr {$keepout_ymax - [$core yMin]}]] um inside the core"

# ROWS
# Rows are cut back to the keep-out edge, so that neither cells nor follow-pin
# rails on M1 and M2 enter it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= $row_boundary || [$box xMin] >= $keepout_xmax } {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set origin_y [$box yMin]
  set sites_cut [expr {($keepout_xmax - [$box xMin] + $site_width - 1) / $site_width}]
  set sites_left [expr {[$row getSiteCount] - $sites_cut}]
  set origin_x [expr {[$box xMin] + $sites_cut * $site_width}]
  odb::dbRow_destroy $row
  if { $sites_left > 0 } {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL \
      $sites_left $site_width
  }
}

# SCAN FLOPS
source [file join [file dirname [info script]] scan_swap.tcl]
