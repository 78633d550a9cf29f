# ==============================================================================
# ideal_views.tcl : partition Liberty without clock-tree paths
# ==============================================================================

# Usage: tclsh ideal_views.tcl SOURCE_LIB TARGET_LIB
# Drops the min_clock_tree_path and max_clock_tree_path groups of clk_core.
# Views written from the partition's placed database carry its unbuffered
# clock net there (6.9 ns at SS), which the top would take as the latency
# of every partition register against its own ideal clocks.
lassign $argv source target
set in [open $source]
set lines [split [read $in] "\n"]
close $in

set kept {}
set dropped 0
for {set i 0} {$i < [llength $lines]} {incr i} {
  set line [lindex $lines $i]
  if {[string trim $line] eq "timing() \{" && [string match "*clock_tree_path*" [lindex $lines [expr {$i + 2}]]]} {
    set depth 0
    while {1} {
      set text  [lindex $lines $i]
      incr depth [expr {[regexp -all {\{} $text] - [regexp -all {\}} $text]}]
      if {$depth == 0} break
      incr i
    }
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped != 2} {
  puts stderr "ideal_views: expected 2 clock-tree paths in $source, found $dropped"
  exit 1
}

set out [open $target w]
puts -nonewline $out [join $kept "\n"]
close $out
