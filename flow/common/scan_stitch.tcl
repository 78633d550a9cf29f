# ============================================================================
# scan_stitch.tcl : stitch scan chains by location within a clock domain
# ============================================================================

# ----------------------------------------------------------------------------
# Clock source of a pin
# ----------------------------------------------------------------------------
# Walks back from a clock pin through clock gates, buffers and inverters to
# the block port that drives it. Returns "" when no port is reached.
proc scan_clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set iterm ""
    foreach pin {CLK A} {
      set candidate [$cell findITerm $pin]
      if {$candidate ne "NULL"} {
        set iterm $candidate
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Location order
# ----------------------------------------------------------------------------
# Sorts cells into horizontal bands and runs through the bands in a
# serpentine, so that neighbours in the list are neighbours on the die.
proc scan_serpentine {insts bands} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set bottom [$core yMin]
  set height [expr {max(1, [$core dy])}]

  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {min($bands - 1, int(double($y - $bottom) / $height * $bands))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# ----------------------------------------------------------------------------
# Net on a port, created when the port has none
# ----------------------------------------------------------------------------
proc scan_port_net {name} {
  set block [ord::get_db_block]
  set port  [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 911 "scan_stitch: port $name is missing"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Output port moved onto a new driver net
# ----------------------------------------------------------------------------
# The RTL ties scan outputs low. The tie cell goes once nothing else uses it.
proc scan_drive_port {name net} {
  set block [ord::get_db_block]
  set port  [$block findBTerm $name]
  set old   [$port getNet]
  $port disconnect
  $port connect $net
  if {$old eq "NULL"} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$old getBTerms]] == 0} {
    foreach tie $ties {
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    odb::dbNet_destroy $old
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# chains: list of {clock_port scan_in_port scan_out_port}, one entry a chain.
# Scan flip-flops whose SI is still open are split by clock port, ordered by
# location and shared evenly between that clock's chains. A chain never ends
# on a cell that matches sync_pattern (a synchronizer's first stage).
# SDFH has only QN, so every stage inverts: the chain report gives each
# cell's position, and a bit shifted in arrives at position k inverted k
# times.
proc scan_stitch {chains sync_pattern report} {
  set block [ord::get_db_block]

  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      continue
    }
    set clock [scan_clock_port [$inst findITerm CLK]]
    if {$clock eq ""} {
      utl::error FLW 912 "scan_stitch: [$inst getName] has no clock port"
    }
    dict lappend domains $clock $inst
  }

  set plan {}
  foreach chain $chains {
    dict lappend plan [lindex $chain 0] [lrange $chain 1 2]
  }
  foreach clock [dict keys $domains] {
    if {![dict exists $plan $clock]} {
      utl::error FLW 913 "scan_stitch: no chain is given for clock $clock"
    }
  }

  set file [open $report w]
  puts $file [format "%-6s %-8s %-10s %s" chain position inversions instance]
  set index 0
  dict for {clock ports} $plan {
    if {![dict exists $domains $clock]} {
      utl::warn FLW 914 "scan_stitch: clock $clock has no scan cells"
      continue
    }
    set count  [llength $ports]
    set cells  [dict get $domains $clock]
    set bands  [expr {max($count, int(sqrt([llength $cells] / 8.0)))}]
    set order  [scan_serpentine $cells $bands]
    set length [expr {int(ceil(double([llength $order]) / $count))}]

    foreach pair $ports {
      lassign $pair scan_in scan_out
      set members [lrange $order 0 [expr {$length - 1}]]
      set order   [lrange $order $length end]

      set last [expr {[llength $members] - 1}]
      for {set k $last} {$k > 0} {incr k -1} {
        if {![string match $sync_pattern [[lindex $members $k] getName]]} {
          break
        }
      }
      if {$k != $last} {
        set tail [lindex $members $k]
        set members [lreplace $members $k $k]
        lappend members $tail
      }
      if {[string match $sync_pattern [[lindex $members end] getName]]} {
        utl::error FLW 915 "scan_stitch: chain $scan_out can only end on a synchronizer"
      }

      set previous [scan_port_net $scan_in]
      set position 0
      foreach inst $members {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
          $output connect $previous
        }
        puts $file [format "%-6d %-8d %-10d %s" $index $position $position [$inst getName]]
        incr position
      }
      scan_drive_port $scan_out $previous
      utl::info FLW 916 "scan_stitch: chain $index $scan_in -> $scan_out on $clock, $position cells"
      incr index
    }
  }
  close $file
}
