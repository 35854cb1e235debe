# Clock arrival at every core clock sink of a layout

source flow/settings.tcl

set def_file $::env(CLOCK_DEF)
set sink_file $::env(CLOCK_SINKS)
set wires $::env(CLOCK_WIRES)

# Slow corner views and the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $clock_lefs $memory_lefs] {
  read_lef $lef
}
foreach lib [concat $cell_libs $clock_libs $memory_libs] {
  read_liberty $lib
}
read_def $def_file
puts "clock: read $def_file"

# Wires: the routed layout's own parasitics, else extracted from a routed layout, else estimated from the placement
# with clock wires as the tree was built
source $rc_script
if {$wires eq "spef"} {
  read_spef $::env(CLOCK_SPEF)
} elseif {$wires eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
} else {
  set_wire_rc -clock -layers $cts_wire_layers
  estimate_parasitics -placement
}
puts "clock: wires $wires"

# Constraints with clocks propagated
# The port budgets are read as before the tree, because they do not move clock arrivals and their mean-arrival
# pass over the built tree takes minutes.
set ::clock_tree_built 0
read_sdc $func_sdc
set_propagated_clock [all_clocks]
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  error "time unit is [sta::unit_scale time] s, not ps"
}

# Pins on the net of the clock port
set port_net [[[ord::get_db_block] findBTerm clk] getNet]
set port_loads [llength [$port_net getITerms]]
puts "clock: the clk port drives $port_loads pins"

# Sinks: flip-flop clock pins and memory clock pins, each once
set sinks {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match ICG* $master]} {
    dict set sinks [get_full_name $pin] $pin
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set name "[string map {\\ {}} [$inst getName]]/clk"
    dict set sinks $name [get_pins $name]
  }
}
set sinks [dict values $sinks]

# Late arrival at the slow corner, one line a sink
set file [open $sink_file w]
puts $file "sink\tmaster\tarrival_ps"
foreach pin $sinks {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  puts $file [format "%s\t%s\t%.2f" [get_full_name $pin] $master [get_property $pin arrival_max_rise]]
}

# Arrival at the clk pin
# The constraints' driving cell on clk delays the edge before it reaches the pin. Its delay lies on the arc
# to the first cell inputs of the port's net, so the earliest of them gives the arrival at the pin.
set pin_arrival {}
foreach pin [get_pins -of_objects [get_nets [$port_net getName]] -filter "direction == input"] {
  lappend pin_arrival [get_property $pin arrival_max_rise]
}
if {![llength $pin_arrival]} {
  error "the clk port's net reaches no cell input"
}
puts $file [format "pin_arrival\t%.2f\t0" [tcl::mathfunc::min {*}$pin_arrival]]

# Clock drivers that the parasitics file leaves out, which would time their nets as bare pins
set unannotated 0
if {$wires eq "spef"} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set sources [get_full_name $source] 1
    }
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {[regexp -all {Found \d+ } $text] != 2} {
    error "unreadable parasitics annotation report"
  }
  foreach line [split $text \n] {
    if {![regexp {^ (\S.*)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    set port [get_ports -quiet $name]
    if {[llength $pin] == 1} {
      set clocked [expr {[llength [get_property $pin clocks]] > 0}]
    } elseif {[llength $port] == 1} {
      set clocked [dict exists $sources [get_full_name $port]]
    } else {
      error "unannotated driver $name is neither a pin nor a port"
    }
    if {$clocked} {
      incr unannotated
      puts "clock: no parasitics for the net of $name"
    }
  }
}
puts $file "unannotated_clock_drivers\t$unannotated\t0"
puts $file "port_loads\t$port_loads\t0"
close $file
puts "clock: [llength $sinks] sinks written to $sink_file"
