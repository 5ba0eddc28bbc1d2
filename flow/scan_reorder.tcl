# Scan chain order by leaf clock net
# Chains are stitched by location before the tree exists, so consecutive flops often
# sit on different leaf nets, and each such step needs hold buffers for the skew and
# the derate on the unshared clock path. Once the tree is built, each chain keeps its
# flops but takes the flops of one leaf net together, at the place of the first of
# them, so a chain changes leaf net about once for each leaf net it crosses.
set block [ord::get_db_block]
set removed_buffers 0

# A buffer or inverter that drives nothing, and the same before it
proc remove_unloaded_buffers {net} {
  while {$net ne "NULL"} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""} {
      return
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL" || ![string match {[BI][UN][FV]*} [[$inst getMaster] getName]]} {
      return
    }
    set next [$input getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ::removed_buffers
    set net $next
  }
}

# Chains as stitched
set chain_flops [dict create]
set map_in [open build/place/scan_chains.txt r]
while {[gets $map_in line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  lassign $line chain position clock name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan reorder: flop $name of chain $chain is not in the design"
  }
  dict lappend chain_flops $chain [list $inst $clock]
}
close $map_in

set scan_map [open $out_dir/scan_chains.txt w]
puts $scan_map "# chain position clock instance, from scan_in to scan_out"
set changes_before 0
set changes_after 0
dict for {chain entries} $chain_flops {
  set fabric_part {}
  set core_part {}
  foreach entry $entries {
    lassign $entry inst clock
    if {$clock eq "hclk"} {
      lappend fabric_part $inst
    } else {
      lappend core_part $inst
    }
  }

  # Leaf nets in the order in which the chain first reaches them
  set groups [dict create]
  set previous_leaf ""
  foreach inst $core_part {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend groups $leaf $inst
    if {$leaf ne $previous_leaf} {
      incr changes_before
    }
    set previous_leaf $leaf
  }
  set order {}
  dict for {leaf members} $groups {
    lappend order {*}$members
    incr changes_after
  }

  # Stitch the core flops again from the net that fed the first of them. Placement
  # repair may have put buffers into a stitch; those left driving nothing are removed.
  set head_net [[[lindex $core_part 0] findITerm SI] getNet]
  set gate [$block findInst scan_out_gate_$chain]
  if {$gate eq "NULL"} {
    error "scan reorder: chain $chain has no output gate"
  }
  set tail_pin [$gate findITerm A]
  set old_nets [list [$tail_pin getNet]]
  foreach inst $core_part {
    lappend old_nets [[$inst findITerm SI] getNet]
    [$inst findITerm SI] disconnect
  }
  $tail_pin disconnect
  set previous_net $head_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      error "scan reorder: [$inst getName] drives no net"
    }
  }
  $tail_pin connect $previous_net
  foreach net $old_nets {
    remove_unloaded_buffers $net
  }

  set position 0
  foreach inst $fabric_part {
    incr position
    puts $scan_map "$chain $position hclk [$inst getName]"
  }
  foreach inst $order {
    incr position
    puts $scan_map "$chain $position clk [$inst getName]"
  }
}
close $scan_map
puts "scan reorder: leaf net changes along the chains $changes_before before, $changes_after after; $removed_buffers buffers left unloaded removed"
