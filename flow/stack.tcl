# Tempest-RDO two-instance stack, timed from the models or flat

source flow/common.tcl
source flow/corners.tcl

set view $::env(STACK_VIEW)
set corner $::env(STACK_CORNER)
set paths_file $::env(STACK_PATHS)

# Load one corner's libraries and the two instances
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
if {$view eq "model"} {
  read_liberty $::env(STACK_MODEL)
} elseif {$view eq "flat"} {
  read_verilog $::env(STACK_BLOCK)
} else {
  error "view $view is neither model nor flat"
}
read_verilog $::env(STACK_NETLIST)
link_design ${design_top}_stack

# Annotate each copy with the macro's parasitics, then the nets that join them
# Each copy's port nets end at its own pin, so the link nets are read again whole, driver copy and load copy
# joined where the pins abut.
if {$view eq "flat"} {
  foreach inst {u_upper u_lower} {
    read_spef -path $inst $::env(STACK_SPEF)
  }
  read_spef $::env(STACK_LINK_SPEF)
}
puts "stack: $view at $corner loaded"

read_sdc constraints/stack.sdc

# Time every net between the two instances: data and valid run south, ready runs north
set stream [open $paths_file w]
puts $stream "path\tsetup_ps\thold_ps"
set count 0
foreach pin [get_pins u_upper/above_out_*] {
  set port [string range [get_full_name $pin] [string length u_upper/] end]
  set twin [string map {above_out_ above_in_} $port]
  set label [expr {[get_property $pin direction] eq "output" ? "$port -> $twin" : "$twin -> $port"}]
  set net link_[string range $port [string length above_out_] end]
  set slacks {}
  foreach side {max min} {
    set ends [find_timing_paths -through [get_nets $net] -path_delay $side]
    if {![llength $ends]} {
      error "no $side path through $net"
    }
    lappend slacks [expr {[[lindex $ends 0] slack] * 1e12}]
  }
  puts $stream [format "%s\t%.3f\t%.3f" $label {*}$slacks]
  incr count
}
close $stream
puts "stack: $count link paths of the $view at $corner in $paths_file"
