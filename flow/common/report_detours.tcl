# ==============================================================================
# report_detours.tcl : nets whose global route runs far longer than their pins
# ==============================================================================
# Reads DETOUR_DB (a global-routed database) and measures the route guides
# of each signal net of two or three pins against the half perimeter of
# its pins' bounding box, which is the shortest tree for so few pins.
# A guide is a run of gcells on one layer: its long side counts as wire.
# Prints the DETOUR_TOP nets with the largest excess, and a summary line
# of the nets whose guides exceed twice their half perimeter by more than
# 100 um. It judges a global route before detailed routing; it is a report
# for the run records, not a sign-off check. It stops on a database
# without route guides.

read_db $::env(DETOUR_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set top   [expr {[info exists ::env(DETOUR_TOP)] ? $::env(DETOUR_TOP) : 20}]

set rows {}
set guided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set guides [$net getGuides]
  if {[llength $guides] == 0} {
    continue
  }
  incr guided
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2 || [llength $xs] > 3} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set hpwl [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
  set length 0.0
  foreach guide $guides {
    set box [$guide getBox]
    set length [expr {$length + double(max([$box dx], [$box dy])) / $dbu}]
  }
  lappend rows [list [$net getName] $hpwl $length [expr {$length - $hpwl}] [llength $xs]]
}
if {$guided == 0} {
  utl::error FLW 990 "$::env(DETOUR_DB) holds no route guides"
}

set rows [lsort -real -decreasing -index 3 $rows]
puts [format "%-50s %10s %10s %10s %5s" net "hpwl_um" "guide_um" "excess_um" pins]
foreach row [lrange $rows 0 [expr {$top - 1}]] {
  lassign $row name hpwl length excess pins
  puts [format "%-50s %10.1f %10.1f %10.1f %5d" $name $hpwl $length $excess $pins]
}
set detours 0
foreach row $rows {
  lassign $row name hpwl length
  if {$length > 2.0 * $hpwl + 100.0} {
    incr detours
  }
}
utl::info FLW 991 "$guided nets with guides, [llength $rows] of two or three pins; $detours of these run more than twice their half perimeter plus 100 um"
