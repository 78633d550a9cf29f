# ==============================================================================
# pass_through.tcl : pass-through pins and stage flops by script
# ==============================================================================

# Each bit's west pin, stage-1 flop, east pin and stage-2 flop share one
# height, so the bus crosses the cluster straight on M6. The flops are fixed
# beside their pins in place of a fence. Exclusive fences at the edges left
# the port buffers no room between fence and macro, and global placement
# diverged (GPL-0307).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ------------------------------------------------------------------------------
# Bit heights
# ------------------------------------------------------------------------------
# Nine M4 tracks a bit spread the 513 bits over 221 um of the cluster's
# 231 um height, centred on it.
set track_pitch 48
set track_offset 12
set bit_pitch [expr {9 * $track_pitch}]

set low  {}
set high {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bcjr_engine"} continue
  lappend low  [[$inst getBBox] yMin]
  lappend high [[$inst getBBox] yMax]
}
set middle [expr {([tcl::mathfunc::min {*}$low] + [tcl::mathfunc::max {*}$high]) / 2}]
set first  [expr {$middle - 256 * $bit_pitch}]
set first  [expr {$first - ($first - $track_offset) % $track_pitch}]

set bits {valid}
for {set bit 0} {$bit < 512} {incr bit} { lappend bits $bit }

# ------------------------------------------------------------------------------
# Free site in a row
# ------------------------------------------------------------------------------
# Taps and end caps are already in the rows. Steps from the edge inwards, one
# site at a time, to the first spot that none of those near the edges
# overlaps.
set reach [expr {round(20 * $dbu)}]
set taps {}
foreach inst [$block getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  if {[$box xMax] < [$core xMin] + $reach || [$box xMin] > [$core xMax] - $reach} {
    lappend taps $box
  }
}

proc row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} { return $row }
  }
  utl::error FLW 951 "no row at $x $y"
}

proc free_x {row start step width taps} {
  set box  [$row getBBox]
  set site [[$row getSite] getWidth]
  set x    [expr {[$box xMin] + (($start - [$box xMin]) / $site) * $site}]
  for {set tries 0} {$tries < 200} {incr tries} {
    set clear 1
    foreach tap $taps {
      if {[$tap yMin] >= [$box yMax] || [$tap yMax] <= [$box yMin]} continue
      if {[$tap xMin] < $x + $width && [$tap xMax] > $x} { set clear 0; break }
    }
    if {$clear} { return $x }
    set x [expr {$x + $step * $site}]
  }
  utl::error FLW 952 "no free site near x = $start"
}

# ------------------------------------------------------------------------------
# Pins and flops
# ------------------------------------------------------------------------------
set inset [expr {round(0.54 * $dbu)}]
set placed 0
foreach {stage port side} {u_pt_west pt_in west u_pt_east pt_out east} {
  set index 0
  foreach bit $bits {
    if {$bit eq "valid"} {
      set pin  ${port}_valid
      set flop [$block findInst "$stage/out_valid\$_SDFF_PN0_"]
    } else {
      # The database keeps the brackets of a register's bit escaped.
      set pin  "${port}_data\[$bit\]"
      set flop [$block findInst "$stage/out_data\\\[$bit\\\]\$_DFF_P_"]
    }
    if {$flop eq "NULL"} {
      utl::error FLW 953 "no stage flop of $stage for $pin"
    }
    set y [expr {$first + $index * $bit_pitch}]
    set x [expr {$side eq "west" ? [$die xMin] : [$die xMax]}]
    place_pin -pin_name $pin -layer M4 -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -force_to_die_boundary

    set width [[$flop getMaster] getWidth]
    if {$side eq "west"} {
      set start [expr {[$core xMin] + $inset}]
      set row   [row_at $start $y]
      set flop_x [free_x $row $start 1 $width $taps]
    } else {
      set start [expr {[$core xMax] - $inset - $width}]
      set row   [row_at $start $y]
      set flop_x [free_x $row $start -1 $width $taps]
    }
    $flop setOrient [$row getOrient]
    $flop setLocation $flop_x [[$row getBBox] yMin]
    $flop setPlacementStatus FIRM
    incr index
    incr placed
  }
}
utl::info FLW 954 "pass-through: $placed pins and stage flops placed"
