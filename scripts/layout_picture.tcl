# Picture of a layout from its DEF, for the documents
source flow/settings.tcl
set def_file [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "build/finish/$design.def"}]
set image [expr {[info exists ::env(LAYOUT_IMAGE)] ? $::env(LAYOUT_IMAGE) : "doc/layout.png"}]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $memory_masters {
  read_lef $lef_dir/$master.lef
}
read_def $def_file

# Cells, memories and signal wires, without the supply grid
set options {}
foreach layer {M1 M8 M9 V0 V1 V7 V8 V9 Pad} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
lappend options -display_option [list "Instances/Physical/Fill cell" false]
save_image -width 720 {*}$options $image
