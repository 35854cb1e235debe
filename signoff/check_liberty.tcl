# Port arcs of the macro, timed from its netlist or from its model

source flow/common.tcl
source flow/corners.tcl

set view $::env(LIBERTY_VIEW)
set corner $::env(LIBERTY_CORNER)
set arcs_file $::env(LIBERTY_ARCS)

# Load one corner's libraries and the view
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
if {$view eq "netlist"} {
  read_verilog $::env(LIBERTY_NETLIST)
  link_design $design_top
  read_spef $::env(LIBERTY_SPEF)
} elseif {$view eq "model"} {
  read_liberty $::env(LIBERTY_MODEL)
  read_verilog $::env(LIBERTY_WRAPPER)
  link_design ${design_top}_model
} else {
  error "view $view is neither netlist nor model"
}
puts "liberty: $view at $corner loaded"

# Read the view constraints with each port's budget on the clock edge
# Before the tree the budgets name no reference register, so a port's paths count from the edge at the clock pin,
# as the model's arcs do.
set ::clock_tree_built 0
read_sdc constraints/views.sdc
set_propagated_clock [all_clocks]

# Write the worst arc of each port, kind and clock, in ps from the clock edge at the clock pin
# An input's setup and hold come from its data delay, the library check and the capture clock's latency; an
# output's clock-to-output is its data arrival from the launch edge at 0. The resets' bound ignores clock latency,
# which the model's recovery arcs include, so their latency is taken from the capture clock path.
proc capture_latency {end} {
  if {[$end is_path_delay]} {
    return [[$end target_clk_path] arrival]
  }
  return [$end target_clk_delay]
}

set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set stream [open $arcs_file w]
puts $stream "port\tkind\tclock\tendpoint\tps"
set count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  if {[get_property $port direction] eq "input"} {
    set kinds {setup max hold min}
    set option -from
  } else {
    set kinds {clock_to_output_max max clock_to_output_min min}
    set option -to
  }
  foreach {kind side} $kinds {
    set worst {}
    set later [expr {$kind eq "clock_to_output_min" ? "<" : ">"}]
    foreach end [find_timing_paths $option $port -path_delay $side -group_path_count 100000 -endpoint_path_count 8] {
      if {[$end is_unconstrained]} continue
      if {$option eq "-from"} {
        set clock [get_name [$end target_clk]]
        set delay [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        if {$kind eq "setup"} {
          set figure [expr {$delay + [$end margin] - [capture_latency $end]}]
        } else {
          set figure [expr {[capture_latency $end] + [$end margin] - $delay}]
        }
      } else {
        set clock [get_name [$end source_clk]]
        set figure [$end data_arrival_time]
      }
      set figure [expr {$figure * 1e12}]
      if {![dict exists $worst $clock] || [expr "$figure $later [lindex [dict get $worst $clock] 0]"]} {
        dict set worst $clock [list $figure [get_full_name [$end pin]]]
      }
    }
    dict for {clock best} $worst {
      lassign $best figure endpoint
      puts $stream [format "%s\t%s\t%s\t%s\t%.3f" $name $kind $clock $endpoint $figure]
      incr count
    }
  }
}
close $stream
puts "liberty: $count arcs of the $view at $corner in $arcs_file"
