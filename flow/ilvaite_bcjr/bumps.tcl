# ==============================================================================
# bumps.tcl : bump map and its feed points on the M9 straps
# ==============================================================================

# Bumps stand on a 50 um array over the whole outline, the first one 25 um
# in from the lower-left corner. VDD and VSS alternate in a checkerboard,
# VDD at the lower-left corner. Each pad is 16 um square. IR analysis feeds
# a bump over its pad footprint, at points every 2 um along the M9 straps
# of its own net under the pad, because a single feed point reads several
# times the drop of the footprint.
set pitch      50.0
set inset      25.0
set pad        16.0
set feed_step  2.0

if {[[ord::get_db] getChip] eq "NULL"} {
  read_db $::env(RESULTS_DIR)/2_floorplan.odb
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width  [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# ------------------------------------------------------------------------------
# M9 straps by net
# ------------------------------------------------------------------------------
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      lappend straps($net) [list [expr {double([$wire xMin]) / $dbu}] [expr {double([$wire yMin]) / $dbu}] \
                                 [expr {double([$wire xMax]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
    }
  }
  if {![llength $straps($net)]} { utl::error FLW 921 "no M9 straps on $net" }
}

# ------------------------------------------------------------------------------
# Bumps and feed points
# ------------------------------------------------------------------------------
set map     [open $::env(RESULTS_DIR)/bumps.csv w]
set sources [open $::env(RESULTS_DIR)/bump_sources.toml w]
puts $map "bump,net,x_um,y_um,pad_um"
set points(VDD) {}
set points(VSS) {}

set row 0
for {set y $inset} {$y < $height} {set y [expr {$y + $pitch}]} {
  set column 0
  for {set x $inset} {$x < $width} {set x [expr {$x + $pitch}]} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set name "bump_${column}_${row}"
    puts $map [format "%s,%s,%.3f,%.3f,%.1f" $name $net $x $y $pad]

    set x0 [expr {$x - $pad / 2}]
    set x1 [expr {$x + $pad / 2}]
    set y0 [expr {$y - $pad / 2}]
    set y1 [expr {$y + $pad / 2}]
    set fed 0
    foreach strap $straps($net) {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sx1 <= $x0 || $sx0 >= $x1 || $sy1 <= $y0 || $sy0 >= $y1} continue
      set centre [expr {($sx0 + $sx1) / 2}]
      for {set fy [expr {max($y0, $sy0)}]} {$fy <= min($y1, $sy1)} {set fy [expr {$fy + $feed_step}]} {
        lappend points($net) [format {["M9", %.3f, %.3f]} $centre $fy]
        incr fed
      }
    }
    if {!$fed} { utl::error FLW 922 "$name ($net) has no $net strap under its pad" }
    incr column
  }
  incr row
}

foreach net {VDD VSS} {
  puts $sources "sources.$net = \[[join $points($net) {, }]\]"
}
close $map
close $sources
utl::info FLW 923 "bump map written: $row rows, $column columns, $pad um pads"
