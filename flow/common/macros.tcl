# ============================================================================
# macros.tcl : macro lookup, placement by pin edge, fences
# ============================================================================

# ----------------------------------------------------------------------------
# Lookup
# ----------------------------------------------------------------------------
# Instances of a master whose names match pattern, in name order.
proc macro_instances {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Side (west or east) of the master's signal pins in R0.
proc macro_pin_side {master} {
  set width [$master getWidth]
  set west 0
  set east 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    if {[$box xMin] + [$box xMax] < $width} {
      incr west
    } else {
      incr east
    }
  }
  return [expr {$west >= $east ? "west" : "east"}]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Places a macro with its lower-left corner near x y (um) and its pin edge
# on side (west or east). The corner snaps to 2.16 um in y, where rows and
# M4 tracks meet the macro's pin pitch, and to 0.432 um in x, where sites
# and M5 tracks meet.
proc place_macro_facing {inst x y side} {
  set master [$inst getMaster]
  set orient [expr {[macro_pin_side $master] eq $side ? "R0" : "MY"}]
  set x [expr {round($x / 0.432) * 0.432}]
  set y [expr {round($y / 2.16) * 2.16}]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  utl::info FLW 931 [format "macro %s at %.3f %.3f %s, pins %s" [$inst getName] $x $y $orient $side]
}

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------
# Area (um2) of the movable standard cells whose names match any of patterns,
# or of every movable standard cell if patterns is empty.
proc cell_area {patterns} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} {
      continue
    }
    set hit [expr {![llength $patterns]}]
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set hit 1
        break
      }
    }
    if {$hit} {
      set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  return [expr {$area / 1e6}]
}

# Fences the cells whose names match any of patterns into box {x1 y1 x2 y2}
# (um). Other cells stay out of it.
proc fence_cells {name box patterns} {
  set block  [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]

  set count 0
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        break
      }
    }
  }
  if {!$count} {
    utl::error FLW 933 "fence $name: no cell matches $patterns"
  }
  set box_area [expr {double($x2 - $x1) * ($y2 - $y1)}]
  utl::info FLW 932 [format "fence %s: %d cells, %.0f um2 of cells in %.0f um2 (%.0f%%)" \
    $name $count [expr {$area / 1e6}] [expr {$box_area / 1e6}] [expr {100.0 * $area / $box_area}]]
  return $count
}

# Releases every fence, so that buffers added by repair may sit beside the
# cells they serve.
proc release_fences {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}
