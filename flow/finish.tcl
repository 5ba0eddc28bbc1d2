# Final views of tinikling_otg: parasitics, timing, netlist and DEF
source flow/settings.tcl
set out_dir build/finish
file mkdir $out_dir

# Design
read_db build/eco/$design.odb
set ::clock_tree_built 1
source flow/scenes.tcl

# Fillers
filler_placement $filler_masters
global_connect
check_placement

# Parasitics
# The kit has one set of extraction rules, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$design.spef
read_spef $out_dir/$design.spef

# Timing in every scene
set summary [open $out_dir/timing.csv w]
puts $summary "scene,setup_wns_ps,setup_tns_ps,hold_wns_ps,hold_tns_ps"
foreach scene {func_slow func_fast mbist_slow mbist_fast shift_slow shift_fast} {
  set line [format "%s,%.1f,%.1f,%.1f,%.1f" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  puts $summary $line
  puts "timing finish $line"
}
close $summary
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $out_dir/paths.txt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $out_dir/paths.txt
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $out_dir/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt
report_clock_skew -digits 1 > $out_dir/skew.txt
report_design_area

# Views
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v
foreach mode {func mbist shift} {
  write_sdc -mode $mode $out_dir/$mode.sdc
}
