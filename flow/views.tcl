# Hand-off views of tinikling_otg, one corner a session (VIEW_CORNER: slow, fast or lef)
source flow/settings.tcl
set out_dir build/views
file mkdir $out_dir
set corner $::env(VIEW_CORNER)

read_db build/eco/$design.odb

# Abstract
# Every layer that the block uses is blocked over the whole die. The core is too
# full for the top to route through it, and the top joins the block's grid at its
# own M8 and M9 straps, which stay pins.
if {$corner eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  exit
}

# Libraries
# A session loads one corner only. With both loaded, the fast model gets the
# slow clock-to-output, which hides hold misses at the top.
if {$corner eq "slow"} {
  set view_libs $slow_libs
} elseif {$corner eq "fast"} {
  set view_libs [concat $fast_libs $memory_libs]
} else {
  error "VIEW_CORNER must be slow, fast or lef, not $corner"
}
foreach lib $view_libs {
  read_liberty $lib
}

# Functional constraints
# The ports get no driving cell, or the model would count the clock port's driver
# into every arc.
set ::sdc_without_drivers 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Parasitics
read_spef build/finish/$design.spef

# Timing model
report_checks -path_delay min_max -format end -digits 1
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
