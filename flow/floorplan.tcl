# Floorplan of tinikling_otg
source flow/settings.tcl
set out_dir build/floorplan
file mkdir $out_dir

# Design
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $memory_masters {
  read_lef $lef_dir/$master.lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $design
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Outline
# Every flop that the swap below reaches is counted at its twin's area.
set cell_area 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set memory_area [expr {$memory_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "outline: cells %.1f um2, memories %.1f um2, core %.3f x %.3f um, %.1f%% before the clock trees and repairs" \
  $cell_area $memory_area $core_width $core_height \
  [expr {100 * ($cell_area + $memory_area) / ($core_width * $core_height)}]]

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Memory groups
# Each group is found by master and instance path, in name order, and filled into
# columns of the given height; even columns face east (MY), odd ones west (R0).
set memory_size {}
foreach group [dict keys $memory_groups] {
  lassign [dict get $memory_groups $group] master_name pattern stack
  set members {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend members $inst
    }
  }
  set members [lsort -dictionary -command {apply {{a b} {
    string compare -nocase [$a getName] [$b getName]}}} $members]
  dict set memory_members $group $members
  set master [[lindex $members 0] getMaster]
  dict set memory_size $group [list \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] $stack]
}

proc snap {value grid} {
  expr {$grid * ceil($value / $grid - 1e-9)}
}

# Pairs of columns from x_start, tops at y_top or bottoms at y_bottom; returns the east edge
proc place_pairs {group x_start y_edge from_top} {
  global memory_members memory_size channel_width memory_gap_y dbu
  lassign [dict get $memory_size $group] width height stack
  set members [dict get $memory_members $group]
  set x_west [snap $x_start 0.054]
  set east_edge $x_west
  for {set index 0} {$index < [llength $members]} {incr index} {
    set column [expr {$index / $stack}]
    set row [expr {$index % $stack}]
    set pair [expr {$column / 2}]
    set pair_width [expr {2 * $width + [snap $channel_width 0.054]}]
    set x [expr {$x_west + $pair * [snap $pair_width 0.054]}]
    if {$column % 2} {
      set x [snap [expr {$x + $width + $channel_width}] 0.054]
      set orient R0
    } else {
      set orient MY
    }
    set step [snap [expr {$height + $memory_gap_y}] 0.048]
    if {$from_top} {
      set y [expr {$y_edge - ($row + 1) * $step}]
    } else {
      set y [expr {$y_edge + $row * $step}]
    }
    set inst [lindex $members $index]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set east_edge [expr {max($east_edge, $x + $width)}]
  }
  return $east_edge
}

proc pair_width {group} {
  global memory_size memory_members channel_width
  lassign [dict get $memory_size $group] width height stack
  set columns [expr {int(ceil(double([llength [dict get $memory_members $group]]) / $stack))}]
  set pairs [expr {($columns + 1) / 2}]
  expr {$pairs * [snap [expr {2 * $width + [snap $channel_width 0.054]}] 0.054]}
}

# North band, west to east, flush with the north edge
set band_depth 0.0
foreach group $band_order {
  lassign [dict get $memory_size $group] width height stack
  set band_depth [expr {max($band_depth, $height * $stack + $memory_gap_y * ($stack - 1))}]
}
set band_bottom [expr {$core_top - $band_depth}]
set x $core_left
foreach group $band_order {
  set x [expr {[place_pairs $group $x $core_top 1] + $memory_gap_x}]
}

# Track state, on the east edge below the band
set track_left [expr {$core_right - [pair_width track]}]
place_pairs track $track_left $band_bottom 1
set track_bottom [expr {$band_bottom - [lindex [dict get $memory_size track] 1]}]

# Candidate records, south edge, centre-east
set records_left [expr {$core_left + $records_centre * $core_width - [pair_width records] / 2}]
set records_right [place_pairs records $records_left $core_bottom 0]

# Lane banks, south edge east of the records, one stack for each lane
set banks_left [expr {$records_right + $channel_width}]
set bank_members [dict get $memory_members banks]
set bank_half [expr {[llength $bank_members] / 2}]
dict set memory_members banks [lrange $bank_members 0 [expr {$bank_half - 1}]]
place_pairs banks $banks_left $core_bottom 0
dict set memory_members banks [lrange $bank_members $bank_half end]
lassign [dict get $memory_size banks] - bank_height bank_stack
set banks_top [expr {$core_bottom + $bank_stack * [snap [expr {$bank_height + $memory_gap_y}] 0.048]}]
place_pairs banks [expr {$banks_left + [snap $bump_pitch 0.054]}] $core_bottom 0

# Narrow channels
# A gap under the channel width between two memories, or between a memory and the
# core edge, gets a placement blockage, because its rows would get no taps.
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set channel [expr {round($channel_width * $dbu)}]
set blocked {}
foreach box $boxes {
  lassign $box left bottom right top
  # Nearest obstacle on each side: another memory that overlaps in the other axis, or the core edge
  set east [lindex $core_box 2]
  set west [lindex $core_box 0]
  set north [lindex $core_box 3]
  set south [lindex $core_box 1]
  foreach other $boxes {
    lassign $other other_left other_bottom other_right other_top
    if {$other_bottom < $top && $other_top > $bottom} {
      if {$other_left >= $right} { set east [expr {min($east, $other_left)}] }
      if {$other_right <= $left} { set west [expr {max($west, $other_right)}] }
    }
    if {$other_left < $right && $other_right > $left} {
      if {$other_bottom >= $top} { set north [expr {min($north, $other_bottom)}] }
      if {$other_top <= $bottom} { set south [expr {max($south, $other_top)}] }
    }
  }
  foreach {gap x1 y1 x2 y2} [list \
      [expr {$east - $right}] $right $bottom $east $top \
      [expr {$left - $west}] $west $bottom $left $top \
      [expr {$north - $top}] $left $top $right $north \
      [expr {$bottom - $south}] $left $south $right $bottom] {
    if {$gap > 0 && $gap < $channel && ![dict exists $blocked [list $x1 $y1 $x2 $y2]]} {
      odb::dbBlockage_create $block $x1 $y1 $x2 $y2
      dict set blocked [list $x1 $y1 $x2 $y2] 1
    }
  }
}
puts "narrow channels blocked: [dict size $blocked]"

# Pins
# West and east pins sit below the band and clear of the memories on M4; the south
# pins keep west of the records, the clocks and resets nearest them.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set clock_span 24.0
set_io_pin_constraint -pin_names [port_names [dict get $pin_groups west]] \
  -region left:[expr {$core_bottom + 2}]-[expr {$band_bottom - 2}]
set_io_pin_constraint -pin_names [port_names [dict get $pin_groups east]] \
  -region right:[expr {$banks_top + 2}]-[expr {$track_bottom - 2}]
set_io_pin_constraint -pin_names [port_names [dict get $pin_groups south_west]] \
  -region bottom:[expr {$core_left + 2}]-[expr {$records_left - $clock_span - 2}]
set_io_pin_constraint -pin_names [port_names [dict get $pin_groups south_centre]] \
  -region bottom:[expr {$records_left - $clock_span}]-[expr {$records_left - 2}]
place_pins -hor_layers $side_layers_horizontal -ver_layers $side_layers_vertical \
  -corner_avoidance 4 -min_distance 2 -min_distance_in_tracks

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $row_halo_x -halo_width_y $row_halo_y

# Rows in the blocked channels go with their end and tap cells, which would sit under the blockages
proc overlaps {first second} {
  expr {[$first xMin] < [$second xMax] && [$first xMax] > [$second xMin] &&
        [$first yMin] < [$second yMax] && [$first yMax] > [$second yMin]}
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[overlaps $row_box $box] && [$row_box xMin] >= [$box xMin] && [$row_box xMax] <= [$box xMax]} {
      odb::dbRow_destroy $row
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master && [overlaps [$inst getBBox] $box]} {
      odb::dbInst_destroy $inst
    }
  }
}

# Power grid
# M1 and M2 follow the rails, M5 and M6 carry the cells' grid and cross the memories'
# M4 pins, and M7 to M9 meet the chip grid, which arrives on M8 and M9.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign [set [string tolower $layer]_strap] width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7, and between M8 and M9, break the cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

define_pdn_grid -name memories -macro -cells $memory_masters -voltage_domains CORE
lassign $memory_m5_strap width spacing pitch offset
add_pdn_stripe -grid memories -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
pdngen

# Routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# Scan flops
source flow/scan_swap.tcl
global_connect

report_design_area
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
