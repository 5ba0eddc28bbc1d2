# Clock trees of tinikling_otg
source flow/settings.tcl
set out_dir build/cts
file mkdir $out_dir

# Design
read_db build/place/$design.odb
source flow/scenes.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# Memory clock pins
# The tree builder would give the 39 memories a tree of their own, balanced apart from
# the flops that talk to them. We take their clock pins off before the build and hang
# each on the leaf net of the nearest flop that shared its clock net.
proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set memory_hooks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [lsearch -exact $memory_clock_pins [[$iterm getMTerm] getName]] < 0} {
      continue
    }
    lassign [centre $iterm] x y
    set nearest ""
    set best_distance Inf
    foreach sink [$net getITerms] {
      set sink_inst [$sink getInst]
      if {[[$sink_inst getMaster] isBlock] || ![$sink isInputSignal] || [[$sink getMTerm] getName] ne "CLK"} {
        continue
      }
      lassign [centre $sink] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set nearest [$sink_inst getName]
      }
    }
    lappend memory_hooks [list $iterm [$net getName] $nearest]
    $iterm disconnect
  }
}
puts "memory clock pins taken off the tree: [llength $memory_hooks]"

# Tree
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -max_slew $cts_max_slew -max_skew $cts_max_skew -sink_clustering_size $cts_sink_cluster

# Long clock wires, as from the port to the root, get buffers
repair_clock_nets

# Memory clock pins on the register tree
# Each memory gets a buffer of its own, fed memory_clock_levels buffers above its
# flop's leaf net, so it is clocked about one buffer earlier than its flops. The
# memories' inputs ask about 50 ps of hold, which the earlier edge gives back
# without a chain of hold buffers on every pin. The buffer keeps the memory's
# large clock pin off the tree's upper nets, which were balanced without it.
set hook_index 0
foreach hook $memory_hooks {
  lassign $hook iterm net_name flop
  if {$flop eq ""} {
    $iterm connect [$block findNet $net_name]
    continue
  }
  set flop_inst [$block findInst $flop]
  set net [[$flop_inst findITerm CLK] getNet]
  for {set level 0} {$level < $memory_clock_levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $memory_clock_buffer] clkbuf_memory_$hook_index]
  set buffer_net [odb::dbNet_create $block clknet_memory_$hook_index]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  $iterm connect $buffer_net
  set box [$flop_inst getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr hook_index
}
global_connect

# A memory behind a clock gate would miss every access in a cycle in which its
# bank's gate is shut, so each memory's clock must come from the free tree.
foreach hook $memory_hooks {
  set net [[lindex $hook 0] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      error "memory clock [[[lindex $hook 0] getInst] getName] is behind the clock gate [[$driver getInst] getName]"
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
}

# Scan chains by leaf net
source flow/scan_reorder.tcl

# Constraints again, with the port budgets taken from the built tree
set ::clock_tree_built 1
foreach mode {func mbist shift} {
  read_sdc -mode $mode constraints/$mode.sdc
}
set_mode func

# Timing repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set_dont_use $hold_cells
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
report_design_area
report_clock_skew -digits 1
foreach scene {func_slow func_fast mbist_slow shift_slow shift_fast} {
  puts [format "timing cts %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/func_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt

write_db $out_dir/$design.odb
write_def $out_dir/$design.def
