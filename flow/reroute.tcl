# Tempest-RDO routing of the nets under violations left

# Route again one net of each violation that a rule check's report names, the one with the fewest pins
# Two long nets that the router leaves in a spacing violation with each other come back the same way when
# both are routed again from the same guides, so the other keeps its wire and the one routed again goes around it.
proc route_violating_nets {report stage seed} {
  global min_routing_layer max_routing_layer route_iterations
  set block [ord::get_db_block]
  set stream [open $report]
  set text [read $stream]
  close $stream
  set chosen {}
  foreach {all sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
    set best ""
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
      set pins [llength [$net getITerms]]
      if {$best eq "" || $pins < $best_pins} {
        set best $net
        set best_pins $pins
      }
    }
    if {$best ne "" && $best ni $chosen} {
      lappend chosen $best
    }
  }
  foreach net $chosen {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "$stage: [llength $chosen] nets under violations routed again ([join [lmap net $chosen { $net getName }] {, }]), seed $seed"
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -droute_end_iter $route_iterations -or_seed $seed -verbose 1
}
