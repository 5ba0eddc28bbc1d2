# Clock arrival at every register and memory clock pin, in the functional mode at one corner
source flow/settings.tcl

proc fail {message} {
  puts "clock_report: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# Inputs
# Each corner runs in a session of its own, because with both corners loaded the
# generated latencies of one leak into the other.
if {![info exists ::env(CLOCK_CORNER)]} {
  fail "CLOCK_CORNER is not set (slow or fast)"
}
set corner $::env(CLOCK_CORNER)
switch -- $corner {
  slow {set libs $slow_libs}
  fast {set libs [concat $fast_libs $memory_libs]}
  default {fail "unknown corner $corner"}
}
set def_file [setting CLOCK_DEF build/finish/$design.def]
set spef_file [setting CLOCK_SPEF build/finish/$design.spef]
set out_file [setting CLOCK_OUT build/finish/clock_report.csv]
foreach file [list $def_file $spef_file $sdc_func] {
  if {$file ne "" && ![file isfile $file]} {
    fail "$file is missing"
  }
}

# Design
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $memory_masters {
  read_lef $lef_dir/$master.lef
}
foreach lib $libs {
  read_liberty $lib
}
read_def $def_file

set ::clock_tree_built 1
read_sdc $sdc_func

# Parasitics
# An empty CLOCK_SPEF means a layout without extraction, such as the clock tree stage's.
if {$spef_file eq ""} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics estimated
} else {
  read_spef $spef_file
  set parasitics $spef_file
}
sta::find_timing

# Memory clock pins
set memory_insts {}
set memory_pins {}
foreach master $memory_masters {
  foreach inst [get_cells -quiet -filter "ref_name == $master" *] {
    dict set memory_insts [get_full_name $inst] 1
    foreach pin_name $memory_clock_pins {
      lappend memory_pins {*}[get_pins -quiet [get_full_name $inst]/$pin_name]
    }
  }
}
if {![llength $memory_pins]} {
  fail "no memory clock pins found"
}

# Port registers
# Resets, scan and test controls are left out. Their paths are bounded without clock
# latency or held constant, so a register's place in the tree does not change them.
set unbudgeted [get_ports {clk hclk rst_n hresetn test_mode scan_en scan_in[*] scan_out[*]}]
set port_inputs {}
foreach port [all_inputs] {
  if {$port ni $unbudgeted} {
    lappend port_inputs $port
  }
}
set port_outputs {}
foreach port [all_outputs] {
  if {$port ni $unbudgeted} {
    lappend port_outputs $port
  }
}

set register_data {}
foreach pin [all_registers -edge_triggered -data_pins] {
  dict set register_data $pin 1
}
foreach pin [all_registers -edge_triggered -async_pins] {
  dict unset register_data $pin
}
set register_outputs {}
foreach pin [all_registers -edge_triggered -output_pins] {
  dict set register_outputs $pin 1
}

set port_insts {}
foreach pin [get_fanout -from $port_inputs -flat -endpoints_only] {
  if {[dict exists $register_data $pin]} {
    dict set port_insts [get_full_name [$pin instance]] 1
  }
}
foreach pin [get_fanin -to $port_outputs -flat] {
  if {[dict exists $register_outputs $pin]} {
    dict set port_insts [get_full_name [$pin instance]] 1
  }
}

# Arrivals
# The arrival is the late one of the rising edge at the pin, derates included, less
# the time of the source edge, so an inverting branch of the tree still counts.
proc rising_arrival {pin clock_name} {
  set latest ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    lassign [$path tag] index scene transition name edge
    if {$name ne $clock_name} {
      continue
    }
    set clock [lindex [get_clocks $name] 0]
    set edge_time [lindex [$clock waveform] [expr {$edge eq "^" ? 0 : 1}]]
    set arrival [expr {([$path arrival] - $edge_time) * 1e12}]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  return $latest
}

set rows {}
foreach clock_name {clk hclk} {
  set clock [lindex [get_clocks $clock_name] 0]
  if {![$clock is_propagated]} {
    fail "$clock_name is not propagated"
  }
  if {[llength [all_registers -fall_clock $clock_name -edge_triggered]]} {
    fail "$clock_name has falling-edge registers, which this report does not time"
  }
  set period [get_property $clock period]
  set counts {register 0 port 0 memory 0}

  foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
    set inst_name [get_full_name [$pin instance]]
    if {[dict exists $memory_insts $inst_name]} {
      continue
    }
    set kind [expr {[dict exists $port_insts $inst_name] ? "port" : "register"}]
    set arrival [rising_arrival $pin $clock_name]
    if {$arrival eq ""} {
      fail "no $clock_name arrival at [get_full_name $pin]"
    }
    lappend rows [list $corner $clock_name $period $kind [get_full_name $pin] $arrival]
    dict incr counts $kind
  }

  foreach pin $memory_pins {
    set arrival [rising_arrival $pin $clock_name]
    if {$arrival ne ""} {
      lappend rows [list $corner $clock_name $period memory [get_full_name $pin] $arrival]
      dict incr counts memory
    }
  }

  if {[dict get $counts register] == 0 || [dict get $counts port] == 0} {
    fail "$clock_name has no arrivals at its registers or port registers ($counts)"
  }
  puts "clock_report $corner $clock_name: [dict get $counts register] registers,\
    [dict get $counts port] port registers, [dict get $counts memory] memory pins"
}

# Report
# Rows of the other corner are kept, so both sessions can fill one file in turn.
set header "corner,clock,period_ps,kind,pin,arrival_ps,def,parasitics"
set kept {}
if {[file isfile $out_file]} {
  set old [open $out_file]
  set old_header [gets $old]
  while {[gets $old line] >= 0} {
    if {![string match "$corner,*" $line]} {
      lappend kept $line
    }
  }
  close $old
  if {$old_header ne $header} {
    set kept {}
  }
}

file mkdir [file dirname $out_file]
set report [open $out_file.tmp w]
puts $report $header
foreach line $kept {
  puts $report $line
}
foreach row $rows {
  lassign $row row_corner clock_name period kind pin arrival
  puts $report [format "%s,%s,%.1f,%s,%s,%.2f,%s,%s" \
    $row_corner $clock_name $period $kind $pin $arrival $def_file $parasitics]
}
close $report
file rename -force $out_file.tmp $out_file
puts "clock_report $corner: [llength $rows] pins written to $out_file"
