# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

# Reads the routed and filled database of ECO_SOURCE with its extracted
# parasitics at both corners, repairs setup and hold, reroutes the nets
# whose pins changed or moved and writes 6_1_fill.odb of this variant, from
# which ORFS writes the final views and the GDS.

source $::env(SCRIPTS_DIR)/load.tcl

# ----------------------------------------------------------------------------
# Changed cells and nets
# ----------------------------------------------------------------------------
# Instance name -> master and location
proc instance_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $snapshot
}

proc changed {snapshot inst} {
  set name [$inst getName]
  if {![dict exists $snapshot $name]} {
    return 1
  }
  return [expr {[dict get $snapshot $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]}]
}

# Holds every unchanged standard cell in legalization.
proc lock_unchanged {snapshot} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isCore] && [$inst getPlacementStatus] eq "PLACED" && ![changed $snapshot $inst]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_all {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Signal nets on a pin of a new, resized or moved cell
proc touched_nets {snapshot} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![changed $snapshot $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# Registers whose clock pin sits on a net that also feeds the tree's leaf
# buffers move to the output of the nearest of those buffers. The tree builder left one
# such register at the top at the end of a 90 um level-5 net, with a clock
# slew of 135 ps at TT against 60 (run T5). Returns the nets to reroute.
proc move_registers_to_leaves {} {
  set block [ord::get_db_block]
  set moved_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set registers {}
    set children {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      } elseif {[string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend children [list [$iterm getInst] [$output getNet]]
          }
        }
      }
    }
    if {[llength $registers] == 0 || [llength $children] == 0} {
      continue
    }
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      set best ""
      set best_distance 0
      foreach child $children {
        lassign $child inst child_net
        set feeds_register 0
        foreach load [$child_net getITerms] {
          if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
            set feeds_register 1
            break
          }
        }
        if {!$feeds_register} {
          continue
        }
        lassign [$inst getLocation] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $child_net
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        continue
      }
      $iterm disconnect
      $iterm connect $best
      lappend moved_nets $net $best
      utl::info FLW 953 "[[$iterm getInst] getName] moved from [$net getName] to [$best getName]"
    }
  }
  return $moved_nets
}

# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------
set source_dir $::env(ECO_SOURCE)
set eco_dir    $::env(RESULTS_DIR)
set ::env(RESULTS_DIR) $source_dir
load_design 6_final.odb 6_final.sdc
set ::env(RESULTS_DIR) $eco_dir

set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $source_dir/6_final.spef
}

# ----------------------------------------------------------------------------
# Before
# ----------------------------------------------------------------------------
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
set before [instance_snapshot]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Fillers leave so that new and resized cells find room next to their
# nets. Unchanged cells stay where they are: only new and resized cells
# move in legalization.
remove_fillers
global_route -start_incremental
set clock_nets {}
if {[info exists ::env(ECO_CLOCK_LEAVES)] && $::env(ECO_CLOCK_LEAVES)} {
  set clock_nets [move_registers_to_leaves]
}
set_dont_use $::env(DONT_USE_CELLS)
# ECO_REPAIR = 0 leaves timing and slew alone, for a routed database that
# meets them and needs only the clock moves above. ECO_REPAIR = hold
# repairs hold alone, to ECO_HOLD_MARGIN: a clean rebuild of the top (run
# C2) read +4.1 ps of hold here, on this database's own parasitics, where
# sign-off at FF read -2.4 ps on three scan inputs. ECO_REPAIR = slew_hold
# repairs slew and load to the Liberty limits first, with no margin.
set repair [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : 1}]
if {$repair in {hold slew_hold}} {
  if {$repair eq "slew_hold"} {
    repair_design -slew_margin 0 -cap_margin 0 -verbose
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
} elseif {$repair} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}

# At the top, a new cell abutting a pin of a neighbour left that pin
# without an access point (DRT-1231). ECO_PADDING sites on each side of
# every new or resized cell keep them apart.
set padding [expr {[info exists ::env(ECO_PADDING)] ? $::env(ECO_PADDING) : 0}]
if {$padding > 0} {
  set new_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isCore] && [changed $before $inst]} {
      lappend new_cells [$inst getName]
    }
  }
  utl::info FLW 952 "padding $padding sites beside [llength $new_cells] new or resized cells"
  set_placement_padding -instances $new_cells -left $padding -right $padding
}

lock_unchanged $before
detailed_placement
unlock_all
check_placement -verbose

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------
set touched [lsort -unique [concat [touched_nets $before] $clock_nets]]
utl::info FLW 951 "rerouting [llength $touched] nets"
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# The router can stop on a pin that a new cell beside it left without an
# access point (DRT-1231, runs T3 and T5 at the top). Then every new or
# resized cell within 3 um of that pin's cell moves away from it in a new
# legalization with 3 sites of padding, the others held, and the nets of
# both cells are rerouted. Three attempts at most; a fourth miss stops
# the stage.
proc pin_without_access {message} {
  if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $message -> pin]} {
    return $pin
  }
  return ""
}

proc find_instance {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return "NULL"
}

proc clear_pin {snapshot pin} {
  set inst [find_instance [join [lrange [split $pin /] 0 end-1] /]]
  if {$inst eq "NULL"} {
    utl::error FLW 955 "DRT-1231 names $pin, whose cell is not in the database"
  }
  set box [$inst getBBox]
  set reach 3000
  set movers {}
  foreach other [[ord::get_db_block] getInsts] {
    if {![[$other getMaster] isCore] || ![changed $snapshot $other]} {
      continue
    }
    set obox [$other getBBox]
    if {[$obox xMax] >= [$box xMin] - $reach && [$obox xMin] <= [$box xMax] + $reach &&
        [$obox yMax] >= [$box yMin] - $reach && [$obox yMin] <= [$box yMax] + $reach} {
      lappend movers $other
    }
  }
  utl::info FLW 956 "pin $pin without access: moving [llength $movers] new or resized cells near it"
  global_route -start_incremental
  set nets [dict create]
  foreach cell [concat [list $inst] $movers] {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  if {[llength $movers] > 0} {
    set names {}
    foreach cell $movers {
      lappend names [$cell getName]
    }
    set_placement_padding -instances $names -left 3 -right 3
    foreach cell [[ord::get_db_block] getInsts] {
      if {[[$cell getMaster] isCore] && [$cell getPlacementStatus] eq "PLACED" && [lsearch -exact $movers $cell] < 0} {
        $cell setPlacementStatus LOCKED
      }
    }
    remove_fillers
    detailed_placement
    unlock_all
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
}

for {set attempt 1} {1} {incr attempt} {
  set route_log ""
  set route [list detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
  if {![catch {tee -variable route_log $route} message]} {
    break
  }
  # The error's own message is only its code; the pin is in the log.
  set pin [pin_without_access $route_log]
  if {$pin eq "" || $attempt >= 3} {
    error $message
  }
  clear_pin $before $pin
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# After, on estimated parasitics of the new wires
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
