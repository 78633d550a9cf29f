# ============================================================================
# channels.tcl : channel widths between the top's partitions
# ============================================================================

# Run in openroad with TOP_ODB, the top's final database. Exits 1 on a
# channel over the limit, an overlap, or an input that cannot be read.

set limit_um            12.0
set partition           bcjr_engine
set partitions_expected 4

if {![info exists ::env(TOP_ODB)] || ![file readable $::env(TOP_ODB)]} {
  puts "CHECK partition_channels - $limit_um FAIL (no database in TOP_ODB)"
  exit 1
}
read_db $::env(TOP_ODB)
set block [ord::get_db_block]
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# ----------------------------------------------------------------------------
# Partition boxes
# ----------------------------------------------------------------------------
set boxes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition} {
    set box [$inst getBBox]
    dict set boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    puts [format "%-10s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
if {[dict size $boxes] != $partitions_expected} {
  puts "CHECK partition_channels - $limit_um FAIL ([dict size $boxes] instances of $partition)"
  exit 1
}

# Two boxes face each other across a vertical channel where their y ranges
# overlap, and across a horizontal one where their x ranges do. Axis 0
# measures along x, axis 1 along y.
proc facing {first second axis} {
  set other [expr {1 - $axis}]
  set low   [expr {max([lindex $first $other], [lindex $second $other])}]
  set high  [expr {min([lindex $first [expr {$other + 2}]], [lindex $second [expr {$other + 2}]])}]
  return [expr {$high - $low}]
}
proc gap {first second axis} {
  return [expr {max([lindex $second $axis] - [lindex $first [expr {$axis + 2}]],
                    [lindex $first $axis] - [lindex $second [expr {$axis + 2}]])}]
}

# ----------------------------------------------------------------------------
# Channels between partitions
# ----------------------------------------------------------------------------
set names [lsort [dict keys $boxes]]
set widest -1.0
set failed 0
foreach first $names {
  foreach second $names {
    if {[string compare $first $second] >= 0} {
      continue
    }
    set box_a [dict get $boxes $first]
    set box_b [dict get $boxes $second]
    foreach axis {0 1} direction {vertical horizontal} {
      if {[facing $box_a $box_b $axis] <= 0} {
        continue
      }
      set width [um [gap $box_a $box_b $axis]]
      if {$width < 0.0} {
        puts [format "overlap    %s %s" $first $second]
        set failed 1
        break
      }

      # A third partition between the two leaves no channel of theirs.
      set between 0
      foreach third $names {
        if {$third ne $first && $third ne $second} {
          set box_c [dict get $boxes $third]
          if {[facing $box_a $box_c $axis] > 0 && [facing $box_b $box_c $axis] > 0 &&
              [gap $box_a $box_c $axis] >= 0 && [gap $box_b $box_c $axis] >= 0 &&
              [um [gap $box_a $box_c $axis]] < $width} {
            set between 1
          }
        }
      }
      if {$between} {
        continue
      }
      puts [format "channel    %-10s %-10s %-10s %8.3f um over %8.3f um" $first $second $direction \
        $width [um [facing $box_a $box_b $axis]]]
      set widest [expr {max($widest, $width)}]
    }
  }
}
if {$widest < 0.0 && !$failed} {
  puts "CHECK partition_channels - $limit_um FAIL (no two partitions face each other)"
  exit 1
}

# ----------------------------------------------------------------------------
# Partitions to the core edge
# ----------------------------------------------------------------------------
# These strips hold top logic and the pass-through stages, so they are
# reported and not held to the limit.
set core [$block getCoreArea]
foreach name $names {
  lassign [dict get $boxes $name] x1 y1 x2 y2
  set distances [list west [expr {$x1 - [$core xMin]}] east [expr {[$core xMax] - $x2}] \
                      south [expr {$y1 - [$core yMin]}] north [expr {[$core yMax] - $y2}]]
  foreach {side distance} $distances {
    set axis [expr {$side in {west east} ? 0 : 1}]
    set shaded 0
    foreach other $names {
      if {$other eq $name} {
        continue
      }
      lassign [dict get $boxes $other] u1 v1 u2 v2
      if {[facing [dict get $boxes $name] [dict get $boxes $other] $axis] <= 0} {
        continue
      }
      switch $side {
        west  { set shaded [expr {$shaded || $u2 <= $x1}] }
        east  { set shaded [expr {$shaded || $u1 >= $x2}] }
        south { set shaded [expr {$shaded || $v2 <= $y1}] }
        north { set shaded [expr {$shaded || $v1 >= $y2}] }
      }
    }
    if {!$shaded} {
      puts [format "edge       %-10s %-10s %8.3f um" $name $side [um $distance]]
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set verdict [expr {$failed || $widest > $limit_um ? "FAIL" : "PASS"}]
puts [format "CHECK partition_channels %.3f %.1f %s" $widest $limit_um $verdict]
exit [expr {$verdict eq "FAIL"}]
