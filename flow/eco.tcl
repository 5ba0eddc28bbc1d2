# Last repairs on the routed database of tinikling_otg
source flow/settings.tcl
set out_dir build/eco
file mkdir $out_dir

# Design
read_db build/route/$design.odb
set ::clock_tree_built 1
source flow/scenes.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Timing on the extracted routes
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach scene {func_slow func_fast mbist_slow mbist_fast shift_slow shift_fast} {
  puts [format "timing routed %s: setup WNS %.1f ps, hold WNS %.1f ps" $scene \
    [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}

# Repairs
# Only cells change here; the nets they touch lose their wires and are routed again.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach scene {func_slow func_fast mbist_slow mbist_fast shift_slow shift_fast} {
  puts [format "timing eco %s: setup WNS %.1f ps, hold WNS %.1f ps" $scene \
    [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt

write_db $out_dir/$design.odb
write_def $out_dir/$design.def
