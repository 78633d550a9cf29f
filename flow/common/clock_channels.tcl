# ============================================================================
# clock_channels.tcl : long clock wires split along the channels
# ============================================================================
# The partitions' abstracts obstruct M1 to M5 and the SRAMs' obstruct M1 to
# M4, so a clock wire whose ends lie on two sides of a macro is routed round
# it through the channels, while the timer's placement estimate takes it
# straight across. In run R12 the wire from u_engine1's clock tap to its pin
# buffer was estimated at 151 um and routed over 280 um, mostly on M4, and
# clocked the partition 160 ps late with a 409 ps edge. A wire that leaf and
# trunk buffers of the tree share was estimated at 84 um and routed over
# 205 um, and its port registers came 94 ps late.
#
# Paths are found on a grid over the core with every macro and its halo
# blocked, so a path keeps to the channels and the open top area where
# cells can stand. A wire whose path is longer than the limit gets clock
# repeaters along that path, evenly spaced, so that each piece is short,
# runs where the path runs, and is estimated as routed.

# Grid pitch in um: the channels between macros keep three free cells
set ::channel_pitch 2.0

# Grid of free cells over the core, with every block macro and the given
# halo (um) around it blocked
proc channel_grid {halo} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set pitch $::channel_pitch
  set x0 [expr {double([$core xMin]) / $dbu}]
  set y0 [expr {double([$core yMin]) / $dbu}]
  set nx [expr {int(floor((double([$core xMax]) / $dbu - $x0) / $pitch))}]
  set ny [expr {int(floor((double([$core yMax]) / $dbu - $y0) / $pitch))}]
  set free [lrepeat [expr {$nx * $ny}] 1]
  set macros 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr macros
    set box [$inst getBBox]
    set ix0 [expr {max(0, int(ceil(((double([$box xMin]) / $dbu - $halo) - $x0) / $pitch - 0.5)))}]
    set ix1 [expr {min($nx - 1, int(floor(((double([$box xMax]) / $dbu + $halo) - $x0) / $pitch - 0.5)))}]
    set iy0 [expr {max(0, int(ceil(((double([$box yMin]) / $dbu - $halo) - $y0) / $pitch - 0.5)))}]
    set iy1 [expr {min($ny - 1, int(floor(((double([$box yMax]) / $dbu + $halo) - $y0) / $pitch - 0.5)))}]
    for {set iy $iy0} {$iy <= $iy1} {incr iy} {
      for {set ix $ix0} {$ix <= $ix1} {incr ix} {
        lset free [expr {$iy * $nx + $ix}] 0
      }
    }
  }
  if {$macros == 0} {
    utl::error FLW 945 "no block macro in the design for the channel grid"
  }
  set ::channel_grid [dict create x0 $x0 y0 $y0 nx $nx ny $ny free $free dbu $dbu]
}

# Grid cell of a location in DBU
proc channel_cell {location} {
  set g $::channel_grid
  set dbu [dict get $g dbu]
  set ix [expr {int(floor((double([lindex $location 0]) / $dbu - [dict get $g x0]) / $::channel_pitch))}]
  set iy [expr {int(floor((double([lindex $location 1]) / $dbu - [dict get $g y0]) / $::channel_pitch))}]
  set ix [expr {min(max($ix, 0), [dict get $g nx] - 1)}]
  set iy [expr {min(max($iy, 0), [dict get $g ny] - 1)}]
  return [list $ix $iy]
}

# Location in DBU of a cell's centre
proc channel_location {cell} {
  set g $::channel_grid
  set dbu [dict get $g dbu]
  lassign $cell ix iy
  return [list [expr {int(round(([dict get $g x0] + ($ix + 0.5) * $::channel_pitch) * $dbu))}] \
               [expr {int(round(([dict get $g y0] + ($iy + 0.5) * $::channel_pitch) * $dbu))}]]
}

# Steps from every cell to the target location over free cells, as a flat
# list (-1 where unreachable). The cells within 4 um of the target count as
# free, since a pin on a macro's edge lies inside its halo.
proc channel_field {target} {
  set g $::channel_grid
  set nx [dict get $g nx]
  set ny [dict get $g ny]
  set free [dict get $g free]
  lassign [channel_cell $target] tx ty
  set reach [expr {int(ceil(4.0 / $::channel_pitch))}]
  for {set dy -$reach} {$dy <= $reach} {incr dy} {
    for {set dx -$reach} {$dx <= $reach} {incr dx} {
      set x [expr {$tx + $dx}]
      set y [expr {$ty + $dy}]
      if {$x >= 0 && $x < $nx && $y >= 0 && $y < $ny} {
        lset free [expr {$y * $nx + $x}] 1
      }
    }
  }
  set field [lrepeat [expr {$nx * $ny}] -1]
  set start [expr {$ty * $nx + $tx}]
  lset field $start 0
  set front [list $start]
  set steps 0
  while {[llength $front] > 0} {
    incr steps
    set next {}
    foreach index $front {
      set x [expr {$index % $nx}]
      foreach neighbour [list [expr {$x > 0 ? $index - 1 : -1}] \
                              [expr {$x < $nx - 1 ? $index + 1 : -1}] \
                              [expr {$index - $nx}] [expr {$index + $nx}]] {
        if {$neighbour < 0 || $neighbour >= $nx * $ny} {
          continue
        }
        if {[lindex $field $neighbour] >= 0 || ![lindex $free $neighbour]} {
          continue
        }
        lset field $neighbour $steps
        lappend next $neighbour
      }
    }
    set front $next
  }
  return $field
}

# Nearest cell to a location that the field reaches, as {cell steps}; a
# driver may stand inside a halo too
proc channel_entry {field location} {
  set g $::channel_grid
  set nx [dict get $g nx]
  set ny [dict get $g ny]
  lassign [channel_cell $location] cx cy
  for {set radius 0} {$radius <= 8} {incr radius} {
    set best ""
    for {set dy -$radius} {$dy <= $radius} {incr dy} {
      for {set dx -$radius} {$dx <= $radius} {incr dx} {
        if {max(abs($dx), abs($dy)) != $radius} {
          continue
        }
        set x [expr {$cx + $dx}]
        set y [expr {$cy + $dy}]
        if {$x < 0 || $x >= $nx || $y < 0 || $y >= $ny} {
          continue
        }
        set steps [lindex $field [expr {$y * $nx + $x}]]
        if {$steps >= 0 && ($best eq "" || $steps + $radius < [lindex $best 1])} {
          set best [list [list $x $y] [expr {$steps + $radius}]]
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return ""
}

# Path length in um from a location to the field's target, or -1
proc channel_length {field location} {
  set entry [channel_entry $field $location]
  if {$entry eq ""} {
    return -1
  }
  return [expr {[lindex $entry 1] * $::channel_pitch}]
}

# Cells of the path from a location down the field to its target, keeping
# the direction of the last step where the field allows
proc channel_path {field location} {
  set g $::channel_grid
  set nx [dict get $g nx]
  set ny [dict get $g ny]
  set entry [channel_entry $field $location]
  if {$entry eq ""} {
    utl::error FLW 946 "no channel path from $location"
  }
  lassign [lindex $entry 0] x y
  set path [list [list $x $y]]
  set direction {0 0}
  set steps [lindex $field [expr {$y * $nx + $x}]]
  while {$steps > 0} {
    set moves [list $direction {1 0} {-1 0} {0 1} {0 -1}]
    set moved 0
    foreach move $moves {
      lassign $move dx dy
      if {$dx == 0 && $dy == 0} {
        continue
      }
      set nxt [expr {$x + $dx}]
      set nyt [expr {$y + $dy}]
      if {$nxt < 0 || $nxt >= $nx || $nyt < 0 || $nyt >= $ny} {
        continue
      }
      if {[lindex $field [expr {$nyt * $nx + $nxt}]] == $steps - 1} {
        set x $nxt
        set y $nyt
        set direction $move
        set moved 1
        break
      }
    }
    if {!$moved} {
      utl::error FLW 947 "channel path broken at cell $x $y"
    }
    incr steps -1
    lappend path [list $x $y]
  }
  return $path
}

# Repeaters along the channel path from driver_iterm's instance to the
# sink pins, which share one net driven by driver_iterm: every sink listed
# moves onto the last repeater. Pieces are at most max_length um, and extra
# repeaters beyond those shorten them further, as a delay. Returns the
# repeaters, first to last.
set ::clock_repeater_count 0
proc insert_clock_repeaters {driver_iterm sinks target max_length master prefix {extra 0}} {
  set block [ord::get_db_block]
  set field [channel_field $target]
  set source [[$driver_iterm getInst] getLocation]
  set path [channel_path $field $source]
  set length [expr {([llength $path] - 1) * $::channel_pitch}]
  set count [expr {max(0, int(ceil($length / $max_length)) - 1) + $extra}]
  if {$count <= 0} {
    return {}
  }
  set repeaters {}
  set net [$driver_iterm getNet]
  for {set k 1} {$k <= $count} {incr k} {
    set cell [lindex $path [expr {int(round(double($k) * ([llength $path] - 1) / ($count + 1)))}]]
    set name "${prefix}_$::clock_repeater_count"
    lassign [place_clock_buffer $master $name "${name}_net" [channel_location $cell] $net] repeater net
    incr ::clock_repeater_count
    lappend repeaters $repeater
  }
  foreach sink $sinks {
    $sink disconnect
    $sink connect $net
  }
  return $repeaters
}

# Removes the repeaters that follow a driver, back to a single net
proc remove_clock_repeaters {driver_iterm prefix} {
  while {1} {
    set net [$driver_iterm getNet]
    set repeater ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match "${prefix}_*" [[$iterm getInst] getName]]} {
        set repeater [$iterm getInst]
      }
    }
    if {$repeater eq ""} {
      return
    }
    set out_net [[output_iterm $repeater] getNet]
    set sinks {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $out_net
    foreach sink $sinks {
      $sink connect $net
    }
  }
}

# Nets of a clock's network below its port, through buffers, inverters
# and clock gates, down to the register and macro pins
proc clock_network_nets {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 949 "no clock port $port"
  }
  set names {}
  set pending [list [$bterm getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $names [$net getName]]} {
      continue
    }
    dict set names [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [dict keys $names]
}

# Every net of a clock's network whose driver reaches a sink only over a
# channel path longer than max_length um gets repeaters towards it; sinks
# within max_length / 2 of a far sink share its repeaters. Nets that a port
# drives are the flow's (repair_clock_nets). A list of net names limits
# the split to those of them in the clock's network. Returns the number of
# nets split.
proc split_long_clock_wires {port max_length master {nets ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  set network [clock_network_nets $port]
  if {$nets eq ""} {
    set nets $network
  } else {
    set within {}
    foreach name $network {
      dict set within $name 1
    }
    set given $nets
    set nets {}
    foreach name $given {
      if {[dict exists $within $name]} {
        lappend nets $name
      }
    }
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || [llength $sinks] == 0} {
      continue
    }
    set origin [[$driver getInst] getLocation]
    # a straight estimate first: no path is shorter
    set far {}
    foreach sink $sinks {
      set box [$sink getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {(abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1])) / double($dbu) > $max_length} {
        lappend far [list $sink $x $y]
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    # groups of far sinks, each round the first sink not yet grouped
    while {[llength $far] > 0} {
      lassign [lindex $far 0] first fx fy
      set group {}
      set rest {}
      foreach entry $far {
        lassign $entry sink x y
        if {(abs($x - $fx) + abs($y - $fy)) / double($dbu) <= $max_length / 2.0} {
          lappend group $sink
        } else {
          lappend rest $entry
        }
      }
      set far $rest
      set repeaters [insert_clock_repeaters $driver $group [list $fx $fy] $max_length $master clkrep]
      if {[llength $repeaters] > 0} {
        incr split
        utl::info FLW 948 [format "%s: %d repeaters to %d sinks round %s" $name \
          [llength $repeaters] [llength $group] [[$first getInst] getName]]
      }
    }
  }
  return $split
}

# Nets on the clock paths of the given register clock pins, from the pin's
# own net up to the port's, less the nets between the tree builder's delay
# buffers (delaynet_*): the builder put those there as delay, and split
# they clocked four port registers behind a gated branch of the top 73 ps
# after the mean (run S11c, at placement).
proc clock_path_nets {pin_names} {
  set names {}
  foreach pin_name $pin_names {
    set iterm [sta::sta_to_db_pin [sta::find_pin $pin_name]]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set nets [list [$iterm getNet]]
    foreach step [clock_path_buffers $pin_name] {
      lappend nets [[lindex $step 1] getNet]
    }
    foreach net $nets {
      if {$net ne "NULL" && ![string match *delaynet_* [$net getName]]} {
        dict set names [$net getName] 1
      }
    }
  }
  return [dict keys $names]
}
