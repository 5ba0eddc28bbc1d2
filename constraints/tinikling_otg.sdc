# Constraints shared by the three modes, in ps and fF; the mode file sets sdc_mode

# Core clock
if {$sdc_mode eq "shift"} {
  set clk_period 10000
  set hclk_period 10000
} else {
  set clk_period 741
  set hclk_period 2500
}

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so their own delays carry twice the derate
set memory_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram_256x128 */fakeram_32x46 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_delay $memory_cells

# Test controls
# Scan is off in the functional and self-test modes and shifting in the shift mode.
if {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Self-test collar selects
# Each collar's select register holds the macro on the functional side (0) in func and on
# the self-test bus (1) in mbist, so each mode times its own macro paths at speed. The
# register keeps the value of select, and its QN pin carries the complement.
set collar_selects [get_pins {*.u_collar.select$*/QN}]
if {$sdc_mode eq "func"} {
  set_case_analysis 1 $collar_selects
} elseif {$sdc_mode eq "mbist"} {
  set_case_analysis 0 $collar_selects
}

# Port loads and drivers
# The block's timing views are written without drivers, because a timing model
# would count the clock port's driver into every arc.
set_load 4 [all_outputs]
if {![info exists ::sdc_without_drivers] || !$::sdc_without_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set fabric_edge [at_mean_arrival hclk]

# Pixel input, west
set pixel_in [get_ports {s_axis_pix_tvalid s_axis_pix_tdata[*] s_axis_pix_tuser s_axis_pix_tlast}]
set pixel_out [get_ports s_axis_pix_tready]

# Vector output, east
set vector_in [get_ports m_axis_vec_tready]
set vector_out [get_ports {m_axis_vec_tvalid m_axis_vec_tdata[*] m_axis_vec_tuser m_axis_vec_tlast}]

# Register port and interrupt, south
set fabric_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set fabric_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]

# Test, south
set test_in [get_ports {test_mode scan_en scan_in[*]}]
set test_out [get_ports {scan_out[*]}]

if {$sdc_mode eq "shift"} {
  # Every port against the tester clock, which drives both clock ports in step
  set_input_delay {*}$core_edge -max 3000 [concat $pixel_in $vector_in $test_in [get_ports rst_n]]
  set_input_delay {*}$core_edge -min 0 [concat $pixel_in $vector_in $test_in [get_ports rst_n]]
  set_output_delay {*}$core_edge -max 3000 [concat $pixel_out $vector_out $test_out]
  set_output_delay {*}$core_edge -min 0 [concat $pixel_out $vector_out $test_out]
  set_input_delay {*}$fabric_edge -max 3000 [concat $fabric_in [get_ports hresetn]]
  set_input_delay {*}$fabric_edge -min 0 [concat $fabric_in [get_ports hresetn]]
  set_output_delay {*}$fabric_edge -max 3000 $fabric_out
  set_output_delay {*}$fabric_edge -min 0 $fabric_out
} else {
  set_input_delay {*}$core_edge -max 370 $pixel_in
  set_input_delay {*}$core_edge -min 0 $pixel_in
  set_output_delay {*}$core_edge -max 370 $pixel_out
  set_output_delay {*}$core_edge -min 0 $pixel_out

  set_input_delay {*}$core_edge -max 330 $vector_in
  set_input_delay {*}$core_edge -min 0 $vector_in
  set_output_delay {*}$core_edge -max 330 $vector_out
  set_output_delay {*}$core_edge -min 0 $vector_out

  set_input_delay {*}$fabric_edge -max 1000 $fabric_in
  set_input_delay {*}$fabric_edge -min 0 $fabric_in
  set_output_delay {*}$fabric_edge -max 1000 $fabric_out
  set_output_delay {*}$fabric_edge -min 0 $fabric_out

  # Scan ports
  # The chains are idle at speed, with scan_en held at 0, so scan_in has no budget
  # in this mode and is only bounded to one core cycle. Each scan_out is held at 0
  # by its gate on test_mode, so no path reaches it and it needs no bound.
  set scan_in [get_ports {scan_in[*]}]
  set_input_delay {*}$core_edge 0 $scan_in
  set_output_delay {*}$core_edge 0 $test_out
  set_max_delay $clk_period -ignore_clock_latency -from $scan_in

  # Core reset
  # rst_n is asynchronous and enters the reset synchronizer here. Its arrival is
  # bounded to one core cycle and its hold check is dropped, since the synchronizer
  # takes the release on its own edge. The scan bypass merges into the reset logic,
  # so the timer also sees rst_n at the synchronous resets; the same bound holds there.
  set_input_delay {*}$core_edge 0 [get_ports rst_n]
  set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]

  # Fabric reset
  # hresetn is released in step with hclk, within the fabric's 1.0 ns, and keeps its
  # hold check there. It also enters the core side's reset synchronizer
  # asynchronously, bounded to one core cycle with no hold check.
  set_input_delay {*}$fabric_edge 0 [get_ports hresetn]
  set_max_delay [expr {$hclk_period - 1000}] -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks hclk]
  set_max_delay $clk_period -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
  set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk]

  # Clock crossings
  # clk and hclk are asynchronous at speed. Every crossing goes through a two-flop
  # synchronizer or carries data held for a full handshake, so each path is bounded
  # to one core cycle, whichever way it goes, and has no hold check.
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

  # Self-test run flag
  # The controller changes run only while idle and then waits 4 cycles before any
  # operation, so its fan-out to the 39 collar selects has 4 cycles for setup and
  # may land on any of those edges.
  set run_ends [get_pins {*.u_collar.select$*/D}]
  set_multicycle_path 4 -setup -from [get_cells {u_mbist.bist*}] -to $run_ends
  set_multicycle_path 3 -hold -from [get_cells {u_mbist.bist*}] -to $run_ends
}
