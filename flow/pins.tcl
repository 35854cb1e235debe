# Tempest-RDO pin placement

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_x1 [micron [$die xMax]]
set die_y1 [micron [$die yMax]]

# Ports matching the patterns, buses in bit order
proc ports_of {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return [lsort -unique -dictionary $names]
}

# The nearest track of a layer to a coordinate across the layer's direction
proc on_track {layer value} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {[layer_direction $layer] eq "VERTICAL"} {
    set origin [lindex [$grid getGridPatternX 0] 0]
    set step [lindex [$grid getGridPatternX 0] 2]
  } else {
    set origin [lindex [$grid getGridPatternY 0] 0]
    set step [lindex [$grid getGridPatternY 0] 2]
  }
  set units [dbu $value]
  return [micron [expr {$origin + round(double($units - $origin) / $step) * $step}]]
}

proc layer_direction {layer} {
  return [[[ord::get_db_tech] findLayer $layer] getDirection]
}

# Spread pins evenly over a span of one edge, cycling through the layers
proc spread_pins {names edge layers from to} {
  global die_x1 die_y1
  set count [llength $names]
  if {!$count} {
    error "no pins to place on the $edge edge"
  }
  set step [expr {($to - $from) / double($count)}]
  set placed {}
  foreach name $names {
    set index [llength $placed]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west  { set location [list 0 [on_track $layer $along]] }
      east  { set location [list $die_x1 [on_track $layer $along]] }
      south { set location [list [on_track $layer $along] 0] }
      north { set location [list [on_track $layer $along] $die_y1] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    lappend placed $name
  }
  return $placed
}

proc pin_layer {name} {
  set bpin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
  return [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
}

proc pin_center {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [$bterm getBBox]
  return [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# West edge, south end: the core clock nearest the corner, then the other clock, resets and APB, then the scan pins
set corner_names [ports_of $corner_pins]
set corner_names [concat [lsearch -all -inline -exact $corner_names clk] [lsearch -all -inline -exact -not $corner_names clk]]
set corner_end [expr {$corner_pins_start + [llength $corner_names] * $pin_spacing}]
spread_pins $corner_names west $corner_layers $corner_pins_start $corner_end
set scan_names [ports_of $scan_pins]
set scan_end [expr {$corner_end + [llength $scan_names] * $pin_spacing}]
spread_pins $scan_names west $corner_layers $corner_end $scan_end
if {[pin_layer clk] ne [lindex $corner_layers 0]} {
  error "clk landed on [pin_layer clk], not on [lindex $corner_layers 0]"
}
puts [format "pins: clocks, resets and APB on the west edge at y %.3f to %.3f um, scan at %.3f to %.3f um" \
  [lindex [pin_center [lindex $corner_names 0]] 1] [lindex [pin_center [lindex $corner_names end]] 1] \
  [lindex [pin_center [lindex $scan_names 0]] 1] [lindex [pin_center [lindex $scan_names end]] 1]]

# West edge, north of the corner group: streams into the original memories
set edge_margin [expr {$core_margin + 2.0}]
spread_pins [ports_of $west_pins] west $west_layers [expr {$scan_end + $corner_gap}] [expr {$die_y1 - $edge_margin}]

# East edge, south to north: decisions beside the node memory, reconstruction, prediction
set east_names [concat [ports_of {decision_*}] [ports_of {recon_*}] [ports_of {pred_*}]]
if {[lsort $east_names] ne [lsort [ports_of $east_pins]]} {
  error "east pin groups do not cover the east patterns"
}
spread_pins $east_names east $east_layers $edge_margin [expr {$die_y1 - $edge_margin}]

# North and south link: each above_in pin at the x of its above_out twin, over the reference builder
set link_in [ports_of $link_in_pins]
set link_end [expr {$reference_builder_east - $macro_back_blockage}]
set link_start [expr {$link_end - $link_pins_width}]
spread_pins $link_in north $link_layers $link_start $link_end
foreach name $link_in {
  set twin [string map {above_in_ above_out_} $name]
  if {[[ord::get_db_block] findBTerm $twin] eq "NULL"} {
    error "$name has no twin $twin"
  }
  set x [lindex [pin_center $name] 0]
  place_pin -pin_name $twin -layer [pin_layer $name] -location [list $x 0] -force_to_die_boundary
  if {abs([lindex [pin_center $twin] 0] - $x) > 1e-6} {
    error "$twin landed off the x of $name"
  }
}
set link_out [ports_of $link_out_pins]
if {[llength $link_out] != [llength $link_in]} {
  error "[llength $link_in] above_in pins against [llength $link_out] above_out pins"
}

# Every port must be placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "[llength $unplaced] ports have no place, such as [lrange $unplaced 0 4]"
}
puts "pins: [llength [$block getBTerms]] placed"
