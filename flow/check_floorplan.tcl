# ============================================================================
# check_floorplan.tcl : placed partition against floorplan and scan targets
# ============================================================================

# Run in openroad with ENGINE_ODB (placed database), ENGINE_CONFIG (the
# flow's config.mk) and ENGINE_DONT_USE set. Exits 1 on any miss.

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set utilization_min  50.0
set utilization_max  62.0
set aspect_target    1.3
set aspect_tolerance 0.02
set top_layer        M5
set scan_chains      4

# Pin edge of each interface, from the top's 2 x 2 cluster
set pin_sides {
  smp_*          west
  ctl_*          west
  cfg_*          west
  clk_*          west
  rst_*          west
  scan_*         west
  mbist_*        west
  bnd_alpha_in*  west
  bnd_beta_out*  west
  bnd_alpha_out* east
  bnd_beta_in*   east
  pri_*          south
  ext_*          south
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}

foreach name {ENGINE_ODB ENGINE_CONFIG ENGINE_DONT_USE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
if {![file exists $::env(ENGINE_ODB)]} {
  puts "FAIL no database $::env(ENGINE_ODB)"
  exit 1
}

set settings {}
set config [open $::env(ENGINE_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config
foreach key {MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y CORE_AREA DIE_AREA} {
  if {![dict exists $settings $key]} {
    puts "FAIL config.mk does not set $key"
    exit 1
  }
}

read_db $::env(ENGINE_ODB)
set block [ord::get_db_block]
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set die  [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - $aspect_target) > $aspect_tolerance} {
  fail [format "outline %.3f x %.3f um is %.3f:1, not %.1f:1" [um [$die dx]] [um [$die dy]] $aspect $aspect_target]
} else {
  pass [format "outline %.3f x %.3f um, %.3f:1" [um [$die dx]] [um [$die dy]] $aspect]
}

set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
if {$utilization < $utilization_min || $utilization > $utilization_max} {
  fail [format "utilization %.1f%% outside %.0f..%.0f%%" $utilization $utilization_min $utilization_max]
} else {
  pass [format "utilization %.1f%%" $utilization]
}

# ----------------------------------------------------------------------------
# Macros: orientation, pin edge and keep-out
# ----------------------------------------------------------------------------
set halo_x [ord::microns_to_dbu [dict get $settings MACRO_ROWS_HALO_X]]
set halo_y [ord::microns_to_dbu [dict get $settings MACRO_ROWS_HALO_Y]]
if {[llength $macros] != 4} {
  fail "[llength $macros] macros, expected the four register files"
}
foreach macro $macros {
  set name   [$macro getName]
  set orient [$macro getOrient]
  set box    [$macro getBBox]
  if {$orient ni {R0 MY}} {
    fail "$name is $orient, its supply bars must stay horizontal (R0 or MY)"
    continue
  }
  set pins_east [expr {$orient eq "MY"}]
  set pin_x [expr {$pins_east ? [$box xMax] : [$box xMin]}]
  set room  [expr {$pins_east ? [$core xMax] - $pin_x : $pin_x - [$core xMin]}]
  if {$room < 10 * $halo_x} {
    fail "$name faces its pins toward the outline, [um $room] um away"
  } else {
    pass "$name $orient, pins [expr {$pins_east ? "east" : "west"}]"
  }
  set x1 [expr {[$box xMin] - $halo_x}]
  set y1 [expr {[$box yMin] - $halo_y}]
  set x2 [expr {[$box xMax] + $halo_x}]
  set y2 [expr {[$box yMax] + $halo_y}]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} {
      incr intruders
    }
  }
  if {$intruders} {
    fail "$intruders cells inside the keep-out of $name"
  }
  foreach other $macros {
    if {$other ne $macro} {
      set far [$other getBBox]
      if {[$far xMax] > $x1 && [$far xMin] < $x2 && [$far yMax] > $y1 && [$far yMin] < $y2} {
        fail "[$other getName] inside the keep-out of $name"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Pin sides and layers
# ----------------------------------------------------------------------------
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
set top_index [lsearch $layer_order $top_layer]
if {[dict get $settings MAX_ROUTING_LAYER] ne $top_layer} {
  fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not $top_layer"
}

set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {![llength $boxes]} {
    fail "port $name has no pin"
    incr misplaced
    continue
  }
  foreach box $boxes {
    if {[lsearch $layer_order [[$box getTechLayer] getName]] > $top_index} {
      fail "port $name has a pin on [[$box getTechLayer] getName]"
      incr misplaced
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
    if {$layers ne $top_layer} {
      fail "supply $name has pins on $layers, expected $top_layer"
    }
    continue
  }
  set expected ""
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  if {$expected eq ""} {
    fail "port $name belongs to no interface"
    incr misplaced
    continue
  }
  set box [lindex $boxes 0]
  set side [dict create \
    west  [expr {[$box xMin] <= [$die xMin]}] \
    east  [expr {[$box xMax] >= [$die xMax]}] \
    south [expr {[$box yMin] <= [$die yMin]}] \
    north [expr {[$box yMax] >= [$die yMax]}]]
  if {![dict get $side $expected]} {
    fail "port $name is not on the $expected edge"
    incr misplaced
  }
}
if {!$misplaced} {
  pass "every port on its interface's edge at or below $top_layer"
}

set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [lsearch $layer_order [[$box getTechLayer] getName]] > $top_index} {
        incr high_wires
      }
    }
  }
}
if {$high_wires} {
  fail "$high_wires supply shapes above $top_layer"
} else {
  pass "supply grid at or below $top_layer"
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
if {[lsearch -glob $::env(ENGINE_DONT_USE) DFFHQx4*] < 0} {
  fail "DFFHQx4 is not in the flow's DONT_USE_CELLS"
}

set scan_cells {}
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_cells [$inst getName] 0
  } elseif {[regexp {^DFFHQ} $master]} {
    incr plain
  }
}
if {$plain} {
  fail "$plain flip-flops without scan"
}

# Repair and port buffering put buffers into the chains: follow a net
# through buffers and inverters to the next scan input or to a port.
proc chain_step {net} {
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list $inst {}]
    }
    if {[regexp {^(BUF|HB[0-9]|INV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [chain_step [$output getNet]] next more
          if {$next ne ""} {
            return [list $next {}]
          }
          lappend ports {*}$more
        }
      }
    }
  }
  return [list "" $ports]
}

set stitched 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or open"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  set end ""
  while {$length <= [dict size $scan_cells]} {
    lassign [chain_step $net] next outputs
    if {$next eq ""} {
      set end [lsearch -inline -glob $outputs scan_out*]
      break
    }
    set name [$next getName]
    if {![dict exists $scan_cells $name] || [dict get $scan_cells $name]} {
      fail "chain $chain runs into $name twice or off the scan cells"
      break
    }
    dict set scan_cells $name 1
    set last $name
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain from scan_in\[$chain\] ends at '$end'"
  } elseif {[string match {*sync*meta*} $last]} {
    fail "chain $chain ends on the synchronizer stage $last"
  } else {
    pass "chain $chain: $length cells, ends on $last"
    incr stitched
  }
}
set loose [llength [lsearch -all [dict values $scan_cells] 0]]
if {$loose} {
  fail "$loose scan cells on no chain"
}
if {$stitched == $scan_chains && !$loose && !$plain} {
  pass "$scan_chains chains hold all [dict size $scan_cells] flip-flops"
}

# ----------------------------------------------------------------------------
# Legal placement and connected supplies
# ----------------------------------------------------------------------------
if {[catch {check_placement -verbose} message]} {
  fail "illegal placement: $message"
} else {
  pass "placement legal, macros included"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "supply $net not connected: $message"
  } else {
    pass "supply $net connected"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $failures]} {
  puts "CHECK FAIL ([llength $failures])"
  exit 1
}
puts "CHECK PASS"
exit 0
