# ============================================================================
# outline.tcl : core and die size from the synthesized netlist
# ============================================================================

# Run in openroad on a block's 1_synth.odb. Prints the DIE_AREA and
# CORE_AREA that give the target utilization at the target aspect ratio
# (width over height), counting the growth of the scan swap and the macros'
# LEF area. y rounds to 2.16 um (rows and M4 tracks), x to 0.432 um (sites
# and M5 tracks).
proc outline_from_synthesis {utilization aspect margin} {
  set db    [ord::get_db]
  set block [ord::get_db_block]

  set cells  0.0
  set macros 0.0
  set scan   0.0
  set flops  0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
      continue
    }
    set cells [expr {$cells + $area}]
    if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive flavor]} {
      set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
      set twin_area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
      set scan [expr {$scan + $twin_area - $area}]
      incr flops
    }
  }

  set core_area [expr {($cells + $scan + $macros) / $utilization}]
  set core_width  [expr {sqrt($core_area * $aspect)}]
  set core_height [expr {$core_width / $aspect}]
  set die_height  [expr {ceil(($core_height + 2 * $margin) / 2.16) * 2.16}]
  set die_width   [expr {round($die_height * $aspect / 0.432) * 0.432}]

  puts [format "cells          %10.1f um2 (%d instances)" $cells [llength [$block getInsts]]]
  puts [format "scan growth    %10.1f um2 (%d flip-flops)" $scan $flops]
  puts [format "macros         %10.1f um2" $macros]
  puts [format "core at %.0f%%   %10.1f um2" [expr {100 * $utilization}] $core_area]
  puts [format "die            %10.3f x %.3f um (%.3f:1)" $die_width $die_height [expr {$die_width / $die_height}]]
  puts [format "export DIE_AREA  = 0 0 %.3f %.3f" $die_width $die_height]
  puts [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
}
