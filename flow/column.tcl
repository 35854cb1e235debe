# Tempest-RDO column of abutted instances, routed

source flow/common.tcl

set abstract $::env(COLUMN_LEF)
set copies $::env(COLUMN_COPIES)
set origin $::env(COLUMN_ORIGIN)
set margin $::env(COLUMN_MARGIN)
set result_file $::env(COLUMN_RESULT)
set drc_file $::env(COLUMN_DRC)
set def_file $::env(COLUMN_DEF)

# Read the kit's layers, one cell library for the site, and the abstract
read_lef $tech_lef
read_lef [lindex $cell_lefs 0]
read_lef $abstract
set db [ord::get_db]
set master [$db findMaster $design_top]
if {$master eq "NULL"} {
  error "$abstract has no macro $design_top"
}

# Make a top around the column, its origin on the chip's grid
set chip [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip ${design_top}_column]
$block setDefUnits [[$db getTech] getDbUnitsPerMicron]
set width [micron [$master getWidth]]
set height [micron [$master getHeight]]
lassign $origin x0 y0
set top_width [expr {$x0 + $width + $margin}]
set top_height [expr {$y0 + $copies * $height + $margin}]
$block setDieArea [odb::new_Rect 0 0 [dbu $top_width] [dbu $top_height]]
source $tracks_script
puts [format "column: %d copies of %.3f x %.3f um from (%.3f, %.3f) in a top of %.3f x %.3f um" \
  $copies $width $height $x0 $y0 $top_width $top_height]

# Stack the copies, u0 at the bottom, each one die height above the last
set instances {}
for {set index 0} {$index < $copies} {incr index} {
  set inst [odb::dbInst_create $block $master u$index]
  $inst setOrient R0
  $inst setLocation [dbu $x0] [dbu [expr {$y0 + $index * $height}]]
  $inst setPlacementStatus FIRM
  lappend instances $inst
}

proc pin_box {iterm} {
  set box [$iterm getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc pin_layer {mterm} {
  return [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
}

# Give a pin a net and a port at the top's edge, on its layer, in line with it
proc outside_net {iterm side} {
  global block top_width top_height
  set mterm [$iterm getMTerm]
  set net [odb::dbNet_create $block "[[$iterm getInst] getName]_[$mterm getName]"]
  $iterm connect $net
  set port [odb::dbBTerm_create $net [$net getName]]
  $port setIoType [$mterm getIoType]
  set layer [[ord::get_db_tech] findLayer [pin_layer $mterm]]
  set half [expr {[$layer getWidth] / 2}]
  set length [dbu 0.2]
  lassign [pin_box $iterm] px0 py0 px1 py1
  set mid_x [expr {($px0 + $px1) / 2}]
  set mid_y [expr {($py0 + $py1) / 2}]
  set top_x [dbu $top_width]
  set top_y [dbu $top_height]
  switch $side {
    west { set rect [list 0 [expr {$mid_y - $half}] $length [expr {$mid_y + $half}]] }
    east { set rect [list [expr {$top_x - $length}] [expr {$mid_y - $half}] $top_x [expr {$mid_y + $half}]] }
    north { set rect [list [expr {$mid_x - $half}] [expr {$top_y - $length}] [expr {$mid_x + $half}] $top_y] }
    south { set rect [list [expr {$mid_x - $half}] 0 [expr {$mid_x + $half}] $length] }
  }
  set bpin [odb::dbBPin_create $port]
  odb::dbBox_create $bpin $layer {*}$rect
  $bpin setPlacementStatus FIRM
  return $net
}

# Sort each signal pin of a copy by the edge that it stands on
proc pin_side {iterm inst} {
  global width height
  lassign [pin_box $iterm] px0 py0 px1 py1
  set box [$inst getBBox]
  set sides {}
  if {$px0 <= [$box xMin]} { lappend sides west }
  if {$px1 >= [$box xMax]} { lappend sides east }
  if {$py1 >= [$box yMax]} { lappend sides north }
  if {$py0 <= [$box yMin]} { lappend sides south }
  if {[llength $sides] != 1} {
    error "[[$inst getMaster] getName] pin [[$iterm getMTerm] getName] is on [llength $sides] edges"
  }
  return [lindex $sides 0]
}

# Join each south pin to its north twin on the copy below, and every other pin to the top's edge
set side_nets 0
set outside_link_nets 0
set link_nets {}
foreach inst $instances {
  set index [lsearch -exact $instances $inst]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set side [pin_side $iterm $inst]
    set name [$mterm getName]
    if {$side in {west east}} {
      outside_net $iterm $side
      incr side_nets
    } elseif {$side eq "north" && $index == $copies - 1 || $side eq "south" && $index == 0} {
      outside_net $iterm $side
      incr outside_link_nets
    } elseif {$side eq "south"} {
      set twin [string map {above_out_ above_in_} $name]
      set below [[lindex $instances [expr {$index - 1}]] findITerm $twin]
      if {$below eq "NULL" || $twin eq $name} {
        error "u$index/$name has no twin on u[expr {$index - 1}]"
      }
      set net [odb::dbNet_create $block "link_u${index}_$name"]
      $iterm connect $net
      $below connect $net
      lappend link_nets $net
    }
  }
}
puts "column: $side_nets side nets, $outside_link_nets link nets to the top's edge, [llength $link_nets] link nets between copies"

# Route on the signal layers
set_routing_layers -signal $signal_layers
global_route -verbose
set status ok
if {[catch {detailed_route -output_drc $drc_file -verbose 1} message]} {
  set status "failed: [string map {\n { }} $message]"
  puts "column: detailed routing $status"
}
write_def $def_file

# Record the placement, the nets without wires and each link pair's pin boxes
set stream [open $result_file w]
puts $stream "route_status\t$status"
foreach inst $instances {
  lassign [$inst getLocation] ix iy
  puts $stream [format "instance\t%s\t%.4f\t%.4f\t%s" [$inst getName] [micron $ix] [micron $iy] [$inst getOrient]]
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" && [lsearch -exact $link_nets $net] < 0} {
    incr unrouted
    puts $stream "unrouted\t[$net getName]"
  }
}
foreach net $link_nets {
  set boxes {}
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    lappend boxes "[[$iterm getInst] getName]/[$mterm getName] [pin_layer $mterm] [lmap value [pin_box $iterm] {micron $value}]"
  }
  puts $stream "link\t[$net getName]\t[join $boxes \t]"
}
puts $stream "nets\t[llength [$block getNets]]"
close $stream
puts "column: $unrouted nets without wires; result in $result_file"
