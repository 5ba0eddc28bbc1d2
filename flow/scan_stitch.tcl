# Scan chain stitching by location
# The chains run through vertical strips of equal flop count, up the west half of a
# strip and down the east half, so both ends stay near the south edge. The hclk flops
# lead the first chains, and a lockup latch on hclk hands over to the clk flops.
set block [ord::get_db_block]
set db [ord::get_db]

# Clock port behind a clock pin, through gates and buffers
proc clock_port {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set next [$cell findITerm CLK]
    if {$next eq "NULL"} {
      set next [$cell findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Net of an output pin, made if the pin drives nothing
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Scan flops by clock
set fabric_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq "hclk"} {
    lappend fabric_flops $inst
  } elseif {$port eq "clk"} {
    lappend core_flops $inst
  } else {
    error "scan flop [$inst getName] has no clock port"
  }
}
set total [expr {[llength $fabric_flops] + [llength $core_flops]}]
puts "scan: [llength $fabric_flops] hclk and [llength $core_flops] clk flops in $scan_chains chains"

# Chain lengths, equal within one flop
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend lengths [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
}

# Order of a group of flops: up its west half, down its east half
proc serpentine {flops} {
  set points [lmap inst $flops {list $inst {*}[centre $inst]}]
  set points [lsort -integer -index 1 $points]
  set half [expr {[llength $points] / 2}]
  set west [lsort -integer -index 2 [lrange $points 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $points $half end]]
  lmap point [concat $west $east] {lindex $point 0}
}

# Strips of the clk flops, west to east, sized so that each chain comes out at its length
set fabric_order [serpentine $fabric_flops]
set core_sorted [lmap point [lsort -integer -index 1 [lmap inst $core_flops {list $inst {*}[centre $inst]}]] {lindex $point 0}]
set chains {}
set fabric_next 0
set core_next 0
foreach length $lengths {
  set fabric_part [lrange $fabric_order $fabric_next [expr {$fabric_next + $length - 1}]]
  incr fabric_next [llength $fabric_part]
  set core_count [expr {$length - [llength $fabric_part]}]
  set core_part [serpentine [lrange $core_sorted $core_next [expr {$core_next + $core_count - 1}]]]
  incr core_next $core_count
  lappend chains [list $fabric_part $core_part]
}

# Lockup latch
# It is open while hclk is low, so the hclk flop's new value reaches the clk flop half
# an hclk cycle late and the chain holds at any skew between the two trees.
set lockup [$db findMaster $lockup_master]
set scan_gate [$db findMaster AND2x2_ASAP7_75t_L]
set test_mode_net [[$block findBTerm test_mode] getNet]
if {$scan_gate eq "NULL" || $test_mode_net eq "NULL"} {
  error "scan: no output gate master, or test_mode drives nothing"
}
set scan_map [open $out_dir/scan_chains.txt w]
puts $scan_map "# chain position clock instance, from scan_in to scan_out"
set chain_index 0
set lockups 0
foreach chain $chains {
  lassign $chain fabric_part core_part
  set flops [concat $fabric_part $core_part]

  set scan_in_net [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
  if {$scan_in_net eq "NULL"} {
    set scan_in_net [odb::dbNet_create $block "scan_in\[$chain_index\]"]
    [$block findBTerm "scan_in\[$chain_index\]"] connect $scan_in_net
  }
  set previous_net $scan_in_net
  set position 0

  foreach inst $flops {
    if {[llength $fabric_part] && $inst eq [lindex $core_part 0]} {
      set last_fabric [lindex $fabric_part end]
      set latch [odb::dbInst_create $block $lockup "scan_lockup_$chain_index"]
      [$latch findITerm CLK] connect [[$last_fabric findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set previous_net [odb::dbNet_create $block "scan_lockup_${chain_index}_q"]
      [$latch findITerm Q] connect $previous_net
      lassign [centre $last_fabric] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      incr lockups
    }
    [$inst findITerm SI] connect $previous_net
    set previous_net [output_net $inst QN]
    incr position
    set clock [expr {$position <= [llength $fabric_part] ? "hclk" : "clk"}]
    puts $scan_map "$chain_index $position $clock [$inst getName]"
  }

  # Output gate
  # scan_out is the last flop ANDed with test_mode, so the port reads 0 in functional use
  # and never shows the unknown state of a flop that has no reset.
  set gate [odb::dbInst_create $block $scan_gate "scan_out_gate_$chain_index"]
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $test_mode_net
  set previous_net [odb::dbNet_create $block "scan_out_gate_${chain_index}_y"]
  [$gate findITerm Y] connect $previous_net
  lassign [centre [lindex $flops end]] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  # The RTL ties the scan output low through the port buffer; the gate takes its place
  set out_net [[$block findBTerm "scan_out\[$chain_index\]"] getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [[$driver getInst] findITerm A] ne "NULL"} {
    set tie_pin [[$driver getInst] findITerm A]
    set tie_net [$tie_pin getNet]
    $tie_pin disconnect
    $tie_pin connect $previous_net
  } else {
    set tie_net $out_net
    [$block findBTerm "scan_out\[$chain_index\]"] disconnect
    [$block findBTerm "scan_out\[$chain_index\]"] connect $previous_net
  }
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
    odb::dbInst_destroy $tie
  }
  puts "scan chain $chain_index: [llength $flops] flops, [llength $fabric_part] on hclk"
  incr chain_index
}
close $scan_map
puts "scan: $lockups lockup latches, $chain_index output gates"
