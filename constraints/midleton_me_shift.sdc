source /opt/signoff/sdc.tcl

# CLOCKS
# Times in ps and loads in fF, the units of the kit's Liberty
# In shift every clock comes from the tester at 100 MHz and in phase, so the three are timed
# together and the functional crossings need no exception here
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name vid_clk -period 10000 [get_ports vid_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode: every scan flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVE AND LOAD
# The integration views are written with ideal inputs, so that the chip level
# adds its own drivers once and not on top of this one.
if {!([info exists ::ideal_input_drive] && $::ideal_input_drive)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakeram macros have a typical view only, so they get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# CORE_CLK PORTS
set outside [at_mean_arrival core_clk]
set core_in [get_ports {core_rst_n cur_rd_valid cur_rd_sof cur_rd_bwd cur_rd_pass[*] cur_rd_data[*] ref_rd_valid ref_rd_sof ref_rd_bwd ref_rd_pass[*] ref_rd_data[*] plane_wr_ready vec_in_valid vec_in_sof vec_in_pass[*] vec_in_data[*] vec_out_ready}]
set core_out [get_ports {cur_rd_ready ref_rd_ready plane_wr_valid plane_wr_sof plane_wr_data[*] vec_in_ready vec_out_valid vec_out_sof vec_out_pass[*] vec_out_data[*]}]
for {set chain 0} {$chain < 14} {incr chain} {
  lappend core_in [get_ports "scan_in\[$chain\]"]
  lappend core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 4000 $core_in
set_input_delay {*}$outside -min 0 $core_in
set_output_delay {*}$outside -max 4000 $core_out
set_output_delay {*}$outside -min 0 $core_out

# VID_CLK PORTS
set outside [at_mean_arrival vid_clk]
set vid_in [get_ports {vid_rst_n luma_valid luma_sof luma_eol luma_data[*] scan_in[14]}]
set_input_delay {*}$outside -max 4000 $vid_in
set_input_delay {*}$outside -min 0 $vid_in
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[14]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[14]}]

# FABRIC_CLK PORTS
set outside [at_mean_arrival fabric_clk]
set fabric_in [get_ports {fabric_rst_n ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hwdata[*] scan_in[15]}]
set fabric_out [get_ports {ahb_hreadyout ahb_hresp ahb_irq ahb_hrdata[*] scan_out[15]}]
set_input_delay {*}$outside -max 4000 $fabric_in
set_input_delay {*}$outside -min 0 $fabric_in
set_output_delay {*}$outside -max 4000 $fabric_out
set_output_delay {*}$outside -min 0 $fabric_out
