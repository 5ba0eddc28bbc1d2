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
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
foreach scene {func_slow func_fast mbist_slow mbist_fast shift_slow shift_fast} {
  puts [format "timing routed %s: setup WNS %.1f ps, hold WNS %.1f ps" $scene \
    [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}

# Repairs
# Only cells change here; the nets they touch lose their wires and are routed again.
global_route -start_incremental

# Clock drivers with slow edges
# The tree builder sizes its upper levels on estimated wires. A tree buffer whose
# loads see a slow edge on the routed wires is sized up one step.
set stronger {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set slow_drivers {}
foreach pin [get_pins clkbuf_*/A] {
  if {[get_property $pin slew_max] > $clock_slew_limit} {
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set slow_drivers [get_name [get_cells -of_objects $driver]] 1
    }
  }
}
foreach name [dict keys $slow_drivers] {
  set master [get_property [get_cells $name] ref_name]
  set index [lsearch -exact $stronger $master]
  if {$index >= 0 && $index < [llength $stronger] - 1} {
    replace_cell $name [lindex $stronger [expr {$index + 1}]]
  }
}
puts "clock drivers sized up: [dict size $slow_drivers]"

# Slews are repaired to 25% inside the Liberty limit.
# test_mode and scan_en are constant by case analysis in every mode, so no scene gives
# their trees a slew and the repair passes them by, while the sign-off electrical check
# reads slews on them too: 13 pins of one test_mode net, behind an INVx1, read 323.8 ps
# there against 320 ps. The case analysis on the two ports is lifted for the slew repair
# and set again after it, with the values that constraints/tinikling_otg.sdc gives
# (1 in shift, 0 in func and mbist).
set test_controls [get_ports {test_mode scan_en}]
foreach mode {func mbist shift} {
  set_mode $mode
  unset_case_analysis $test_controls
}
set_mode func
repair_design -slew_margin 25
foreach mode {func mbist shift} {
  set_mode $mode
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] $test_controls
}
set_mode func
repair_timing -setup -setup_margin 0
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental
detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
foreach scene {func_slow func_fast mbist_slow mbist_fast shift_slow shift_fast} {
  puts [format "timing eco %s: setup WNS %.1f ps, hold WNS %.1f ps" $scene \
    [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
# Electrical limits with the test controls free too, as the slew repair saw them
foreach mode {func mbist shift} {
  set_mode $mode
  unset_case_analysis $test_controls
}
set_mode func
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt
foreach mode {func mbist shift} {
  set_mode $mode
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] $test_controls
}
set_mode func

write_db $out_dir/$design.odb
write_def $out_dir/$design.def
