# ============================================================================
# pins.tcl : pin groups by interface and edge
# ============================================================================

# Keeps the ports that match patterns together, in name order, on one stretch
# of an edge. edge is left, right, top or bottom. from and to are fractions
# of the edge, counted from its lower or left end.
proc pin_group {edge from to patterns} {
  set block  [ord::get_db_block]
  set die    [$block getDieArea]
  set length [expr {$edge in {left right} ? [$die dy] : [$die dx]}]
  set origin [expr {$edge in {left right} ? [$die yMin] : [$die xMin]}]
  set start  [ord::dbu_to_microns [expr {$origin + round($from * $length)}]]
  set end    [ord::dbu_to_microns [expr {$origin + round($to * $length)}]]

  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {![llength $names]} {
    utl::error FLW 921 "pin_group: no port matches $patterns"
  }
  set names [lsort -dictionary -unique $names]
  set_io_pin_constraint -pin_names $names -region $edge:$start-$end -group -order
  return [llength $names]
}
