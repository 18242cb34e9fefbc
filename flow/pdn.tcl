# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 follow the rows, so they stop at the fuse keep-out and
# at the macro halos. M9 straps come down to the rails in single-cut stacks,
# which leave M3 to M7 to the signals. At a 10.8 um pitch every 14 um channel
# between banks gets a VDD and VSS pair for its own short rails.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 0.8 -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1 -max_rows 1

# SRAM GRID
# M8 runs across the banks only, where there are no rails for it to shadow.
# Stacked vias join the banks' M4 supply bars to it, and it meets M9 above.
# The M4 bars run parallel to M8, so each via is held to a few cuts; a full
# array would lay bars on M5 to M7 across the bank and close it to signals.
# Wider cut pitches keep V6 and V8 arrays within the deck's spacing rules,
# which the default arrays break.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [lsearch -exact $sram_masters [$master getName]] < 0 } {
    lappend sram_masters [$master getName]
  }
}

define_pdn_grid -macro -name sram -cells $sram_masters -voltage_domains CORE \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_stripe -grid sram -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid sram -layers {M4 M8} -cut_pitch 0.114 -max_columns 4
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114
