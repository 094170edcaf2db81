# STRICT QUERIES
# While the constraints are read, an object query that finds nothing stops
# the run, so that no constraint silently applies to nothing.
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query loose_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [loose_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      error "QUERY $args matches nothing"
    }
    return $found
  }]
}
read_sdc $::env(FLOW_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query {}
  rename loose_$query $query
}
