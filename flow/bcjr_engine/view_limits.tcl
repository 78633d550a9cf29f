# ==============================================================================
# view_limits.tcl : stated input edges as view pin limits
# ==============================================================================

# Usage: tclsh view_limits.tcl BUDGETS VIEW
# Gives every input pin of the view the edge that its port group states as
# max_transition, so that the top's repair buffers each partition input net
# to that edge. Fails on an input that no group names.
lassign $argv budgets view
source $budgets

set channel [open $view]
set lines [split [read $channel] "\n"]
close $channel
set scale 1.0
if {[lsearch -regexp $lines {time_unit\s*:\s*"1ns"}] >= 0} {
  set scale 1e-3
}

set result {}
set pin ""
set limited 0
foreach line $lines {
  lappend result $line
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
    set pin $name
    continue
  }
  if {$pin eq "" || ![regexp {^(\s*)direction\s*:\s*input;} $line -> indent]} {
    set pin ""
    continue
  }
  # The timing model lists the supply pins as inputs too.
  if {$pin ni {clk_core VDD VSS}} {
    set slew ""
    dict for {group budget} $port_budgets {
      if {[dict get $budget direction] ne "in"} {
        continue
      }
      foreach pattern [dict get $budget ports] {
        if {[string match $pattern $pin]} {
          set slew [dict get $budget slew_ps]
        }
      }
    }
    if {$slew eq ""} {
      puts stderr "view_limits: no port group for input $pin of $view"
      exit 1
    }
    lappend result [format "%smax_transition : %.4f;" $indent [expr {$slew * $scale}]]
    incr limited
  }
  set pin ""
}
if {$limited == 0} {
  puts stderr "view_limits: no input pin in $view"
  exit 1
}

set channel [open $view w]
puts -nonewline $channel [join $result "\n"]
close $channel
puts "view_limits: $limited input pins of $view limited"
