# Placement of tinikling_otg
source flow/settings.tcl
set out_dir build/place
file mkdir $out_dir

# Design
foreach lib $slow_libs {
  read_liberty $lib
}
read_db build/floorplan/$design.odb
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global placement
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Scan chains
source flow/scan_stitch.tcl
global_connect

# Port buffers and design repair
# scan_en is held by case analysis in every mode, and its net has one load per flop,
# so repair takes case ports too and builds its tree.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin

# Detailed placement
# Legalizing moves cells off the wires that repair priced, so setup is repaired
# once more on the legal placement.
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# Timing at the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/func_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt

write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v
