# Tempest-RDO placement picture

source flow/common.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $clock_lefs $memory_lefs] {
  read_lef $lef
}
# Placement by default, or the stage that PICTURE_STAGE names
set stage place
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
}
read_def $build_dir/$stage/$design_top.def
set dir $build_dir/picture_$stage
file mkdir $dir

# The offscreen view has no size until a first save, which fails; draw once to size it
save_image -resolution 0.2 [file normalize $dir/sizing.png]
gui::fit
gui::set_display_controls "Nets/*" visible false

# Hide the fill and the supply mesh, which cover the routed layout
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Layers/V7" visible false
gui::set_display_controls "Layers/V8" visible false
# Colour the standard cells by top-level unit, from the map that PICTURE_UNITS names
set block [ord::get_db_block]
if {[info exists ::env(PICTURE_UNITS)]} {
  set stream [open $::env(PICTURE_UNITS)]
  set coloured 0
  while {[gets $stream line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign [split $line \t] group name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set name [string map {\[ \\\[ \] \\\]} $name]
      set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
      error "picture: no instance $name"
    }
    gui::highlight_inst $name $group
    incr coloured
  }
  close $stream
  puts "picture: $coloured cells coloured by unit"
}

# Label the memories
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set center [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
    add_label -position $center -anchor center -color black -size 16 [lindex [split [$inst getName] .] 0]
  }
}

set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $units} }]
save_image -area $area -width $picture_width [file normalize $dir/$design_top.png]
