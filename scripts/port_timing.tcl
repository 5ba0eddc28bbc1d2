# Port slack of the block at one corner, from its timing model or from the routed netlist
source flow/settings.tcl

proc fail {message} {
  puts "port_timing: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# Inputs
foreach name {PORT_CORNER PORT_SOURCE} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set corner $::env(PORT_CORNER)
set source $::env(PORT_SOURCE)
switch -- $corner {
  slow {set libs $slow_libs}
  fast {set libs [concat $fast_libs $memory_libs]}
  default {fail "unknown corner $corner"}
}
set view_dir [setting PORT_VIEWS build/views]
set model_lib [setting PORT_MODEL $view_dir/${design}_$corner.lib]
set netlist_file $view_dir/$design.v
set spef_file $view_dir/$design.spef
set sdc_file [setting PORT_SDC $view_dir/${design}_func.sdc]
set out_file [setting PORT_OUT build/views/check/ports_${source}_$corner.csv]
switch -- $source {
  model {set needed [list $model_lib $view_dir/$design.lef $sdc_file]}
  flat {set needed [list $netlist_file $spef_file $sdc_file]}
  default {fail "PORT_SOURCE must be model or flat, not $source"}
}
foreach file $needed {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}

# Design
# The model is placed alone in a wrapper whose ports carry the block's own names,
# so that both sessions read the same constraints.
if {$source eq "flat"} {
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
  read_verilog $netlist_file
  link_design $design
  read_spef $spef_file
} else {
  read_lef $tech_lef
  read_lef $view_dir/$design.lef
  foreach lib $libs {
    read_liberty $lib
  }
  read_liberty $model_lib
  set cell [lindex [get_lib_cells -quiet */$design] 0]
  if {$cell eq ""} {
    fail "$model_lib has no cell $design"
  }
  set names {}
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
      continue
    }
    set name [get_name $port]
    set range ""
    if {[$port is_bus]} {
      regexp {(\[[0-9]+:[0-9]+\])$} [$port bus_name] range
    }
    lappend names $name
    lappend declarations "  $direction $range $name;"
    lappend connections ".$name\($name\)"
  }
  $ports finish

  # The wrapper takes a name of its own, since the model cell has the block's.
  set wrapper_file [file rootname $out_file].v
  file mkdir [file dirname $wrapper_file]
  set wrapper [open $wrapper_file w]
  puts $wrapper "module ${design}_wrapper ([join $names {, }]);"
  puts $wrapper [join $declarations \n]
  puts $wrapper "  $design u_block ([join $connections {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $wrapper_file
  link_design ${design}_wrapper
}

# Constraints
# The mode's written constraints are read command by command. Every port delay is
# set to 0 against its clock port without a reference pin, and the uncertainty to 0,
# so that a slack reads directly as a port's requirement. The model gets only the
# commands that name ports and clocks alone, as a top would give them. The global
# derates stay, because the top applies them to the model's arcs as to any cell.
set stream [open $sdc_file]
set sdc_text [read $stream]
close $stream
set command ""
set kept 0
set skipped 0
set constant_ports {}
foreach line [split $sdc_text \n] {
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  set text [string trim [regsub -all {\\\n} $command " "]]
  set command ""
  if {$text eq "" || [string index $text 0] eq "#"} {
    continue
  }
  regexp {^\S+} $text verb
  if {$verb in {current_design set_clock_uncertainty}} {
    continue
  }
  # The written driving cells name the slow library, which the fast session lacks.
  if {$verb eq "set_driving_cell"} {
    regsub {\s-library\s+\S+} $text "" text
  }
  if {$verb in {set_input_delay set_output_delay}} {
    regsub {^(\S+)\s+[-+0-9.eE]+} $text {\1 0} text
    regsub {\s-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $text "" text
  }
  if {$source eq "model"} {
    if {[regexp {get_pins|get_cells|get_nets|get_lib_cells} $text]} {
      incr skipped
      continue
    }
  }
  if {$verb eq "set_case_analysis"} {
    foreach {all name} [regexp -all -inline {get_ports \{([^\}]+)\}} $text] {
      lappend constant_ports [string trim $name]
    }
  }
  if {[catch {uplevel #0 $text} message]} {
    fail "constraint failed: [string range $text 0 200]: $message"
  }
  incr kept
}
puts "port_timing $source $corner: $kept constraints read, $skipped left out, from $sdc_file"
if {[llength [all_clocks]] == 0} {
  fail "no clocks in $sdc_file"
}

# Slack at every port
sta::find_timing
set clock_ports [get_ports [lmap clock [all_clocks] {get_full_name [lindex [$clock sources] 0]}]]
set rows {}
set timed 0
foreach port [concat [all_inputs] [all_outputs]] {
  if {$port in $clock_ports} {
    continue
  }
  set direction [get_property $port direction]
  set net [get_nets -quiet [get_full_name $port]]
  set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net]]}]
  set row [list [get_full_name $port] $direction $loads]
  # A port that reaches no pin, or that is held constant, reads a slack of 0
  # rather than an infinite one, so it is written as untimed.
  set constant [expr {[get_full_name $port] in $constant_ports}]
  foreach property {slack_max slack_min} {
    set slack [get_property $port $property]
    if {$loads == 0 || $constant || $slack eq "" || abs($slack) > 1e6} {
      lappend row ""
    } else {
      lappend row [format %.2f $slack]
      incr timed
    }
  }
  lappend rows $row
}
if {$timed == 0} {
  fail "no port is timed"
}

set clocks {}
foreach clock [all_clocks] {
  lappend clocks "[get_name $clock]:[format %.1f [get_property $clock period]]"
}
file mkdir [file dirname $out_file]
set report [open $out_file.tmp w]
puts $report "# source=$source corner=$corner clocks=[join $clocks ,]"
puts $report "port,direction,pins,setup_slack_ps,hold_slack_ps"
foreach row $rows {
  puts $report [join $row ,]
}
close $report
file rename -force $out_file.tmp $out_file
puts "port_timing $source $corner: [llength $rows] ports, $timed slacks, written to $out_file"
