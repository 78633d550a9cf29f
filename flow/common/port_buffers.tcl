# ============================================================================
# port_buffers.tcl : port buffers placed beside their pins
# ============================================================================

# Moves every buffer that is the only cell on a port's net to the pin,
# clamped into the core. Its status stays PLACED, so that the next
# legalization puts it on a free site nearby.
proc pin_port_buffers {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set moved 0
  set far   0.0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]] || [$inst isFixed]} {
      continue
    }
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    lassign [$inst getLocation] old_x old_y
    set far [expr {max($far, (abs($old_x - $x) + abs($old_y - $y)) / 1000.0)}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    incr moved
  }
  if {$moved == 0} {
    utl::error FLW 995 "no port buffer found"
  }
  utl::info FLW 996 [format "%d port buffers moved beside their pins, the farthest by %.1f um" $moved $far]
}
