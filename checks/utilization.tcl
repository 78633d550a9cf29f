# ============================================================================
# utilization.tcl : partition utilization against the 54% target
# ============================================================================

# Run in openroad with ENGINE_ODB, the partition's final database. Exits 1
# outside the band or on an input that cannot be read.

# The outline is fixed from the synthesized area, so the final figure moves
# only with what placement, clock tree and repair add or remove. A figure
# within two points of the target passes.
set target_pct    54.0
set tolerance_pct 2.0
set low_pct       [expr {$target_pct - $tolerance_pct}]
set high_pct      [expr {$target_pct + $tolerance_pct}]
set band          [format "%.1f..%.1f" $low_pct $high_pct]

if {![info exists ::env(ENGINE_ODB)] || ![file readable $::env(ENGINE_ODB)]} {
  puts "CHECK partition_utilization - $band FAIL (no database in ENGINE_ODB)"
  exit 1
}
read_db $::env(ENGINE_ODB)
set block [ord::get_db_block]
proc um2 {dbu2} {
  return [expr {$dbu2 / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]
}

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------
# Utilization = standard-cell area / (core - macros - halos). Standard cells
# are logic and tap cells; fillers and decaps (class CORE SPACER) are not.
# The denominator is the area of the placement rows, which the floorplan
# cut around each macro and its halo.
set cell_area  0.0
set macro_area 0.0
set cells      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]

if {$cells == 0 || $row_area == 0.0 || $core_area == 0.0} {
  puts "CHECK partition_utilization - $band FAIL ($cells cells, [um2 $row_area] um2 of rows)"
  exit 1
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# flow/check_floorplan.tcl counts macros as cells over the whole core, the
# form in which the outline was sized. It is printed for comparison.
set utilization [expr {100.0 * $cell_area / $row_area}]
set floorplan_form [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "standard cells      %10.1f um2  (%d cells)" [um2 $cell_area] $cells]
puts [format "macros              %10.1f um2" [um2 $macro_area]]
puts [format "core                %10.1f um2" [um2 $core_area]]
puts [format "rows                %10.1f um2  (core - macros - halos)" [um2 $row_area]]
puts [format "cells and macros over core  %.1f%%" $floorplan_form]

set verdict [expr {$utilization < $low_pct || $utilization > $high_pct ? "FAIL" : "PASS"}]
puts [format "CHECK partition_utilization %.1f %s %s" $utilization $band $verdict]
exit [expr {$verdict eq "FAIL"}]
