# ==============================================================================
# report_place.tcl : placed slack, strip utilization, run times
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Slack per clock
# ------------------------------------------------------------------------------
# Setup at the slow corner and hold at the fast corner, by capturing clock,
# counting port and partition endpoints too.
proc clock_slack {clock delay corner} {
  set paths [find_timing_paths -path_delay $delay -to [get_clocks $clock] -corner $corner \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set worst ""
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq ""} { set worst $slack }
    if {$slack < 0} { set total [expr {$total + $slack}]; incr failing }
  }
  return [list $worst $total $failing [llength $paths]]
}

puts [format "%-9s %-6s %9s %9s %11s %9s %9s" clock check corner "WNS (ps)" "TNS (ps)" failing endpoints]
foreach clock {clk_core clk_reg clk_pt} {
  foreach {check delay corner} {setup max slow hold min fast} {
    lassign [clock_slack $clock $delay $corner] worst total failing count
    puts [format "%-9s %-6s %9s %9.1f %11.1f %9d %9d" $clock $check $corner $worst $total $failing $count]
  }
}
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end

# ------------------------------------------------------------------------------
# Strip utilization
# ------------------------------------------------------------------------------
# Strips are the free areas between the placed macros, taken from the
# macros themselves. The SRAM columns count the rows above and below the
# SRAMs, and the cluster counts its channels. Standard-cell area is counted
# by cell centre, taps and fill aside, over the strip's row area.
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  dict set boxes [$inst getName] [$inst getBBox]
}
proc macro_edge {boxes pattern edge} {
  set values {}
  dict for {name box} $boxes {
    if {[string match $pattern $name]} { lappend values [$box $edge] }
  }
  return $values
}
set engine_left   [tcl::mathfunc::min {*}[macro_edge $boxes *u_engine* xMin]]
set engine_right  [tcl::mathfunc::max {*}[macro_edge $boxes *u_engine* xMax]]
set engine_bottom [tcl::mathfunc::min {*}[macro_edge $boxes *u_engine* yMin]]
set engine_top    [tcl::mathfunc::max {*}[macro_edge $boxes *u_engine* yMax]]
set ram_left      [tcl::mathfunc::min {*}[macro_edge $boxes *u_fb_* xMin]]
set ram_right     [tcl::mathfunc::max {*}[macro_edge $boxes *u_fb_* xMax]]
set ram_inner_left  [tcl::mathfunc::min {*}[macro_edge $boxes *u_fb_?b* xMin]]
set ram_inner_right [tcl::mathfunc::max {*}[macro_edge $boxes *u_fb_?a* xMax]]

set strips [list \
  north       [list [$core xMin] $engine_top [$core xMax] [$core yMax]] \
  south       [list [$core xMin] [$core yMin] [$core xMax] $engine_bottom] \
  pt_west     [list [$core xMin] $engine_bottom $ram_left $engine_top] \
  ram_west    [list $ram_left $engine_bottom $ram_inner_right $engine_top] \
  ram_channel [list $ram_inner_right $engine_bottom $ram_inner_left $engine_top] \
  ram_east    [list $ram_inner_left $engine_bottom $ram_right $engine_top] \
  word        [list $ram_right $engine_bottom $engine_left $engine_top] \
  cluster     [list $engine_left $engine_bottom $engine_right $engine_top] \
  pt_east     [list $engine_right $engine_bottom [$core xMax] $engine_top]]

puts [format "%-12s %10s %10s %8s" strip "rows um2" "cells um2" "util %"]
foreach {name box} $strips {
  lassign $box x0 y0 x1 y1
  set rows 0.0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    set overlap_x [expr {min($x1, [$rbox xMax]) - max($x0, [$rbox xMin])}]
    set overlap_y [expr {min($y1, [$rbox yMax]) - max($y0, [$rbox yMin])}]
    if {$overlap_x > 0 && $overlap_y > 0} { set rows [expr {$rows + double($overlap_x) * $overlap_y}] }
  }
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set scale [expr {double($dbu) * $dbu}]
  puts [format "%-12s %10.0f %10.0f %8.1f" $name [expr {$rows / $scale}] [expr {$cells / $scale}] \
    [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}]]
}

# ------------------------------------------------------------------------------
# Legality and supplies
# ------------------------------------------------------------------------------
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ------------------------------------------------------------------------------
# Run times
# ------------------------------------------------------------------------------
puts [format "%-28s %10s" step "elapsed"]
foreach log [lsort [glob -nocomplain $::env(LOG_DIR)/\[123\]_*.log]] {
  set file [open $log]
  set text [read $file]
  close $file
  if {[regexp {Elapsed time: ([0-9:.]+)} $text -> elapsed]} {
    puts [format "%-28s %10s" [file rootname [file tail $log]] $elapsed]
  }
}
