# Routing of tinikling_otg
source flow/settings.tcl
set out_dir build/route
file mkdir $out_dir

# Design
read_db build/cts/$design.odb
set ::clock_tree_built 1
source flow/scenes.tcl
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global route
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $out_dir/congestion.rpt
write_guides $out_dir/$design.guide

# Repair on global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
foreach scene {func_slow func_fast mbist_slow mbist_fast shift_slow shift_fast} {
  puts [format "timing groute %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
write_db $out_dir/${design}_groute.odb

# Detailed route
detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

write_db $out_dir/$design.odb
write_def $out_dir/$design.def
