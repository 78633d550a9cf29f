# ============================================================================
# clock_tree.tcl : macro clock pins on the register tree
# ============================================================================

# The tree builder gives macros a branch of their own with a shorter
# insertion delay than the registers' leaves, which turns into hold misses on
# every path into a memory. Their clock pins are taken off the net before the
# tree is built and get buffers at the registers' leaf level afterwards.

# ----------------------------------------------------------------------------
# Clock wire estimate
# ----------------------------------------------------------------------------
# Clock nets are routed on M4 and M5. The platform's default of 51 ohm/um
# would add a third to the insertion delay that the tree is built against.
proc set_clock_wire_rc {} {
  set_wire_rc -clock -layer M5
}

set ::macro_clock_buffer BUFx8_ASAP7_75t_L

source $::env(FLOW_COMMON)/clock_channels.tcl

# ----------------------------------------------------------------------------
# Detach
# ----------------------------------------------------------------------------
# Disconnects every pin of the given masters that sits on a clock net and
# remembers each as {instance pin net}.
proc detach_macro_clocks {masters} {
  set clock_nets {}
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
  }

  set ::detached_macro_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $clock_nets [$net getName]]} {
        continue
      }
      lappend ::detached_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
  if {[llength $::detached_macro_clocks] == 0} {
    utl::error FLW 960 "no macro clock pin found on [dict size $clock_nets] clock nets"
  }
  utl::info FLW 961 "detached [llength $::detached_macro_clocks] macro clock pins"
}

# ----------------------------------------------------------------------------
# Attach
# ----------------------------------------------------------------------------
# Leaf nets below a root net: nets that drive register clock pins, found by
# walking down through the tree's buffers and inverters.
proc clock_leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set feeds_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        set feeds_register 1
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    if {$feeds_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return ""
}

# Gives each detached pin a buffer of its own beside it, driven from the
# parent of the nearest leaf net, so that the pin sits as many levels down
# as the registers around it. A clock pin of a register file loads 25 fF,
# and two of them on a leaf net took its registers' clock slew to 90 ps.
proc attach_macro_clocks {} {
  set block  [ord::get_db_block]
  set buffer [[ord::get_db] findMaster $::macro_clock_buffer]
  set count  0
  foreach entry $::detached_macro_clocks {
    lassign $entry inst_name pin_name root_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    set best ""
    set best_distance 0
    foreach leaf [clock_leaf_nets [$block findNet $root_name]] {
      set location [net_driver_location $leaf]
      if {$location eq ""} {
        continue
      }
      set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 962 "no leaf net under $root_name for $inst_name/$pin_name"
    }
    set parent [net_driver_input $best]

    set name "clkbuf_macro_$count"
    set clock_buffer [odb::dbInst_create $block $buffer $name]
    $clock_buffer setLocation $pin_x $pin_y
    $clock_buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clknet_macro_$count"]
    $net setSigType CLOCK
    [$clock_buffer findITerm A] connect $parent
    [$clock_buffer findITerm Y] connect $net
    $iterm connect $net
    incr count
    utl::info FLW 963 [format "%s/%s on %s from %s" $inst_name $pin_name $name [$parent getName]]
  }
  global_connect
}

# Net at the input of the buffer that drives net
proc net_driver_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [$input getNet]
        }
      }
    }
  }
  utl::error FLW 964 "no driver input on [$net getName]"
}

# ----------------------------------------------------------------------------
# Port registers near the mean
# ----------------------------------------------------------------------------
# Registers on port paths must see the clock near the mean arrival of all of
# its registers, or the port budgets that count from that mean no longer
# hold. Where a leaf lies far from the nearest legal spot for its parent
# buffer (the top's south strip behind the partitions), the tree reaches it
# through a long wire and a repair buffer, about 100 ps late. Such a branch
# is driven from a higher level of the tree instead.

# Clock pins of the registers that a data port reaches or that reach one.
# Resets and static test pins reach nearly every register and are left out.
# Every sequential cell of the kit clocks on CLK. Pins are tested through
# the database, since a property query on the timer's pins crashed once the
# tree had been edited.
proc port_register_clock_pins {static} {
  set inputs {}
  foreach port [all_inputs] {
    if {![sta::is_clock_src [sta::get_port_pin $port]] && [get_full_name $port] ni $static} {
      lappend inputs $port
    }
  }
  set found {}
  set pins [concat [get_fanout -from $inputs -endpoints_only -flat] \
                   [get_fanin -to [all_outputs] -startpoints_only -flat]]
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [$master findMTerm CLK] eq "NULL"} {
      continue
    }
    set name [get_full_name $pin]
    dict set found "[string range $name 0 [string last / $name]]CLK" 1
  }
  return [dict keys $found]
}

# Rising arrival of the clock at a pin, at the given corner
proc clock_arrival_at {pin_name clock corner} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $times $clock $corner]} {
    return ""
  }
  return [dict get $times $clock $corner]
}

# Buffers on the clock path of a register pin, from its leaf upwards, each
# as {instance input_iterm}
proc clock_path_buffers {pin_name} {
  set iterm [sta::sta_to_db_pin [sta::find_pin $pin_name]]
  set path {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
        set input $candidate
      }
    }
    if {$input eq "" || [[$inst getMaster] isSequential]} {
      break
    }
    lappend path [list $inst $input]
    set iterm $input
  }
  return $path
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc output_pin_name {inst} {
  return "[$inst getName]/[[[output_iterm $inst] getMTerm] getName]"
}

# Each port register's clock offset from the mean at a corner, its clock
# path (clock_path_buffers), and for every buffer on those paths the range
# {earliest latest} of the offsets of the port registers below it, as
# {offsets paths below}
proc port_register_offsets {ports clock corner mean} {
  set offsets {}
  set paths {}
  set below {}
  foreach pin_name $ports {
    set arrival [clock_arrival_at $pin_name $clock $corner]
    if {$arrival eq ""} {
      continue
    }
    set offset [expr {$arrival - $mean}]
    dict set offsets $pin_name $offset
    set path [clock_path_buffers $pin_name]
    dict set paths $pin_name $path
    foreach step $path {
      set key [[lindex $step 0] getName]
      if {[dict exists $below $key]} {
        lassign [dict get $below $key] low high
        dict set below $key [list [expr {min($low, $offset)}] [expr {max($high, $offset)}]]
      } else {
        dict set below $key [list $offset $offset]
      }
    }
  }
  return [list $offsets $paths $below]
}

# Moves late branches up the tree until every port register is within
# margin of the mean at the given corner, or rounds run out. A branch is the
# highest buffer above a late port register under which every port register
# is late. It gets a buffer of its own beside an earlier ancestor, so that
# its long wire loads neither that ancestor nor its other children.
proc balance_port_registers {clock corner margin rounds static} {
  if {[info commands ::clock_arrival::measure] eq ""} {
    source /opt/signoff/sdc.tcl
  }
  set block  [ord::get_db_block]
  set margin [expr {$margin * 1e-12}]
  set ports  [port_register_clock_pins $static]
  set tap_master   [[ord::get_db] findMaster $::macro_clock_buffer]
  set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  if {![info exists ::port_tap_count]} {
    set ::port_tap_count 0
  }

  for {set round 1} {$round <= $rounds + 1} {incr round} {
    estimate_parasitics -placement
    lassign [::clock_arrival::measure $clock] name pins means
    set mean [dict get $means $corner]

    # offsets from the mean, and their range under every buffer
    lassign [port_register_offsets $ports $clock $corner $mean] offsets paths below

    set branches {}
    set late 0
    dict for {pin_name offset} $offsets {
      if {$offset <= $margin} {
        continue
      }
      incr late
      set path [dict get $paths $pin_name]
      set branch ""
      for {set index 0} {$index < [llength $path] - 1} {incr index} {
        set key [[lindex [lindex $path $index] 0] getName]
        if {[lindex [dict get $below $key] 0] <= $margin / 2} {
          break
        }
        set branch $index
      }
      if {$branch ne ""} {
        dict set branches [[lindex [lindex $path $branch] 0] getName] [lrange $path $branch end]
      }
    }
    set early {}
    dict for {pin_name offset} $offsets {
      if {$offset < -$margin} {
        lappend early $pin_name
      }
    }
    utl::info FLW 965 [format "round %d: %d port registers of %s later than %.0f ps after the mean of %.0f ps, under %d branches, %d earlier" \
      $round $late $clock [expr {$margin * 1e12}] [expr {$mean * 1e12}] [dict size $branches] [llength $early]]

    if {$round > $rounds} {
      set low  [tcl::mathfunc::min {*}[dict values $offsets]]
      set high [tcl::mathfunc::max {*}[dict values $offsets]]
      utl::warn FLW 967 [format "%d port registers of %s from %+.0f to %+.0f ps of the mean after %d rounds" \
        [dict size $offsets] $clock [expr {$low * 1e12}] [expr {$high * 1e12}] $rounds]
      return
    }

    # An early register gets one delay buffer a round in front of its pin.
    foreach pin_name $early {
      set iterm [sta::sta_to_db_pin [sta::find_pin $pin_name]]
      set register [$iterm getInst]
      set delay [odb::dbInst_create $block $delay_master "clkbuf_port_delay_$::port_tap_count"]
      $delay setLocation {*}[$register getLocation]
      $delay setPlacementStatus PLACED
      set delay_net [odb::dbNet_create $block "clknet_port_delay_$::port_tap_count"]
      $delay_net setSigType CLOCK
      [$delay findITerm A] connect [$iterm getNet]
      $iterm disconnect
      $iterm connect $delay_net
      [$delay findITerm Y] connect $delay_net
      incr ::port_tap_count
      utl::info FLW 970 [format "%s delayed, %+.0f ps before" $pin_name [expr {[dict get $offsets $pin_name] * 1e12}]]
    }

    if {$late == 0 && [llength $early] == 0} {
      set low  [tcl::mathfunc::min {*}[dict values $offsets]]
      set high [tcl::mathfunc::max {*}[dict values $offsets]]
      utl::info FLW 969 [format "%d port registers of %s from %+.0f to %+.0f ps of the mean" \
        [dict size $offsets] $clock [expr {$low * 1e12}] [expr {$high * 1e12}]]
      return
    }

    # The tap costs about one level of the tree, taken as the delay of the
    # buffer that the branch hangs from now.
    set moved 0
    set orphans {}
    dict for {key path} $branches {
      lassign [dict get $below $key] earliest latest
      lassign [lindex $path 0] branch_inst input
      set parent [lindex [lindex $path 1] 0]
      set parent_arrival [clock_arrival_at [output_pin_name $parent] $clock $corner]
      set level [expr {$parent_arrival - [clock_arrival_at "[$parent getName]/A" $clock $corner]}]
      set target ""
      set best $latest
      foreach step [lrange $path 2 end] {
        set ancestor [lindex $step 0]
        set gain [expr {$parent_arrival - [clock_arrival_at [output_pin_name $ancestor] $clock $corner] - $level}]
        set worst [expr {max(abs($earliest - $gain), abs($latest - $gain))}]
        if {$worst < $best} {
          set best $worst
          set target $ancestor
        }
      }
      if {$target eq ""} {
        utl::info FLW 968 [format "%s stays: port registers under it from %+.0f to %+.0f ps" \
          $key [expr {$earliest * 1e12}] [expr {$latest * 1e12}]]
        continue
      }

      lassign [place_clock_buffer $tap_master "clkbuf_port_$::port_tap_count" "clknet_port_$::port_tap_count" \
        [$target getLocation] [[output_iterm $target] getNet]] tap tap_net
      $input disconnect
      $input connect $tap_net
      incr ::port_tap_count
      incr moved
      if {[string match clkbuf_port_* [$parent getName]]} {
        lappend orphans [$parent getName]
      }
      utl::info FLW 966 [format "%s now tapped from %s: port registers under it from %+.0f to %+.0f ps before" \
        $key [$target getName] [expr {$earliest * 1e12}] [expr {$latest * 1e12}]]
    }

    # taps of earlier rounds that now drive nothing
    foreach orphan $orphans {
      set inst [$block findInst $orphan]
      set net [[output_iterm $inst] getNet]
      if {[$net getITermCount] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
      }
    }
    if {$moved == 0 && [llength $early] == 0} {
      utl::warn FLW 967 "$late port registers of $clock stay late: no branch can move further up"
      return
    }
  }
}

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------
# The tree is built with each partition's clock pin as a sink, so that the
# insertion delay in the partition's timing view sets how early the pin is
# clocked. The builder leaves the pin at the end of a long leaf wire (up to
# 230 ps edges at SS in release 1.0). Each pin then gets a clock buffer of
# its own beside it, fed by a tap beside the ancestor at which the pin
# keeps the partition's registers on the mean of the top's. The wire from
# the tap to the pin buffer follows the channels round the other macros
# with a repeater at least every 40 um: run R12 aimed its taps on straight
# estimates across the west partitions, and u_engine1's wire was routed
# round them over 280 um and clocked it 160 ps late.

# Mean register clock arrival behind a partition's clock pin, at SS, as
# the partition's flow writes it beside its views
proc partition_clock_mean {file} {
  if {![file readable $file]} {
    utl::error FLW 972 "no partition clock file $file"
  }
  set channel [open $file]
  set value [string trim [read $channel]]
  close $channel
  if {![string is double -strict $value] || $value <= 0.0} {
    utl::error FLW 973 "no clock arrival in $file"
  }
  return [expr {$value * 1e-12}]
}

# A clock buffer at location, driven from input_net, and its output net
proc place_clock_buffer {master name net_name location input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  return [list $inst $net]
}

# Clock arrival at a partition pin, which must be known
proc pin_clock_arrival {pin_name clock corner} {
  set arrival [clock_arrival_at $pin_name $clock $corner]
  if {$arrival eq ""} {
    utl::error FLW 983 "no $clock arrival at $pin_name"
  }
  return $arrival
}

# Puts a pin's tap beside an ancestor and drives the pin buffer from it
# over repeaters along the channel path (clock_channels.tcl), so that no
# piece of the wire is longer than ::partition_clock_piece um; extra
# repeaters beyond those add delay
set ::partition_clock_piece 40.0
proc drive_from_ancestor {tap pin_buffer pin_location ancestor {extra 0}} {
  set output [$tap findITerm Y]
  remove_clock_repeaters $output clkbuf_partition_rep
  set input [$tap findITerm A]
  $input disconnect
  $input connect [[output_iterm $ancestor] getNet]
  $tap setLocation {*}[$ancestor getLocation]
  return [llength [insert_clock_repeaters $output [list [$pin_buffer findITerm A]] $pin_location \
    $::partition_clock_piece [$tap getMaster] clkbuf_partition_rep $extra]]
}

proc drive_partition_clock_pins {clock corner master clock_file} {
  if {[info commands ::clock_arrival::measure] eq ""} {
    source /opt/signoff/sdc.tcl
  }
  set block [ord::get_db_block]
  set tap_master    [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set driver_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  set insertion [partition_clock_mean $clock_file]
  set clock_nets {}
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
  }
  channel_grid $::env(CLOCK_CHANNEL_HALO)

  estimate_parasitics -placement
  lassign [::clock_arrival::measure $clock] name pins means
  set target [expr {[dict get $means $corner] - $insertion}]
  utl::info FLW 975 [format "%s clock pins aimed at %.0f ps: top registers' mean %.0f ps, partition's %.0f ps" \
    $master [expr {$target * 1e12}] [expr {[dict get $means $corner] * 1e12}] [expr {$insertion * 1e12}]]

  # one tap, its repeaters and one pin buffer a partition
  set count 0
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set iterm ""
    foreach candidate [$inst getITerms] {
      set net [$candidate getNet]
      if {[$candidate isInputSignal] && $net ne "NULL" && [dict exists $clock_nets [$net getName]]} {
        set iterm $candidate
      }
    }
    if {$iterm eq ""} {
      utl::error FLW 976 "no clock pin on [$inst getName]"
    }
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set before [pin_clock_arrival $pin_name $clock $corner]
    set path {}
    foreach step [clock_path_buffers $pin_name] {
      lappend path [lindex $step 0]
    }
    if {[llength $path] < 2} {
      utl::error FLW 977 "no tree above $pin_name"
    }

    # one level of the tree, from the buffer that drives the pin now
    set driver [lindex $path 0]
    set level [expr {[clock_arrival_at [output_pin_name $driver] $clock $corner] \
                     - [clock_arrival_at "[$driver getName]/A" $clock $corner]}]

    # The first guess counts each repeater that the channel path from an
    # ancestor needs as one level.
    set box [$iterm getBBox]
    set pin_location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set field [channel_field $pin_location]
    set chosen 0
    set expected Inf
    for {set index 0} {$index < [llength $path]} {incr index} {
      set ancestor [lindex $path $index]
      set length [channel_length $field [$ancestor getLocation]]
      if {$length < 0} {
        continue
      }
      set repeaters [expr {max(0, int(ceil($length / $::partition_clock_piece)) - 1)}]
      set arrival [expr {[clock_arrival_at [output_pin_name $ancestor] $clock $corner] + (2 + $repeaters) * $level}]
      if {abs($arrival - $target) < abs($expected - $target)} {
        set expected $arrival
        set chosen $index
      }
    }
    set ancestor [lindex $path $chosen]

    lassign [place_clock_buffer $tap_master "clkbuf_partition_tap_$count" "clknet_partition_tap_$count" \
      [$ancestor getLocation] [[output_iterm $ancestor] getNet]] tap tap_net
    lassign [place_clock_buffer $driver_master "clkbuf_partition_$count" "clknet_partition_$count" \
      $pin_location $tap_net] pin_buffer pin_net
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $pin_net
    set repeaters [drive_from_ancestor $tap $pin_buffer $pin_location $ancestor]

    # a leaf buffer that drove only this pin
    set lowest 0
    if {[$old_net getITermCount] == 1 && $chosen > 0} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
      set lowest 1
    }
    lappend taps [list $pin_name $tap $path $chosen $lowest $level $pin_buffer $pin_location]
    utl::info FLW 978 [format "%s tapped from %s over %d repeaters: %.0f ps before, %.0f ps expected" \
      $pin_name [$ancestor getName] $repeaters [expr {$before * 1e12}] [expr {$expected * 1e12}]]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 979 "no instance of $master"
  }

  # Move a tap one level a round while its pin misses the aim by more than
  # half a level, and end on the best level seen.
  set best_level {}
  set best_error {}
  set visited {}
  for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set moved 0
    set updated {}
    foreach entry $taps {
      lassign $entry pin_name tap path chosen lowest level pin_buffer pin_location
      set error [expr {[pin_clock_arrival $pin_name $clock $corner] - $target}]
      if {![dict exists $best_error $pin_name] || abs($error) < abs([dict get $best_error $pin_name])} {
        dict set best_level $pin_name $chosen
        dict set best_error $pin_name $error
      }
      dict set visited $pin_name,$chosen 1
      set next $chosen
      if {$error > $level / 2 && $chosen + 1 < [llength $path]} {
        set next [expr {$chosen + 1}]
      } elseif {$error < -$level / 2 && $chosen - 1 >= $lowest} {
        set next [expr {$chosen - 1}]
      }
      if {$round == 6 || [dict exists $visited $pin_name,$next]} {
        set next [dict get $best_level $pin_name]
      }
      if {$next != $chosen} {
        set repeaters [drive_from_ancestor $tap $pin_buffer $pin_location [lindex $path $next]]
        utl::info FLW 981 [format "%s %+.0f ps from the aim, tap moved to %s, %d repeaters" $pin_name \
          [expr {$error * 1e12}] [[lindex $path $next] getName] $repeaters]
        set chosen $next
        incr moved
      }
      lappend updated [list $pin_name $tap $path $chosen $lowest $level $pin_buffer $pin_location]
    }
    set taps $updated
    if {$moved == 0} {
      break
    }
  }

  # Trim within a level: a pin more than 10 ps late moves one level up,
  # and an early one takes extra repeaters, each a stage of delay, until it
  # comes within 10 ps or repeats a setting; it ends on the best seen. An
  # early pin then takes a weaker tap, which drives its first piece more
  # slowly, where that comes closer.
  set extras {}
  set best {}
  set visited {}
  foreach entry $taps {
    dict set extras [lindex $entry 0] 0
  }
  for {set round 1} {$round <= 8} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set moved 0
    set updated {}
    foreach entry $taps {
      lassign $entry pin_name tap path chosen lowest level pin_buffer pin_location
      set extra [dict get $extras $pin_name]
      set error [expr {[pin_clock_arrival $pin_name $clock $corner] - $target}]
      dict set visited $pin_name,$chosen,$extra 1
      if {![dict exists $best $pin_name] || abs($error) < abs([lindex [dict get $best $pin_name] 2])} {
        dict set best $pin_name [list $chosen $extra $error]
      }
      set next [list $chosen $extra]
      if {$error > 10e-12} {
        if {$extra > 0} {
          set next [list $chosen [expr {$extra - 1}]]
        } elseif {$chosen + 1 < [llength $path]} {
          set next [list [expr {$chosen + 1}] 0]
        }
      } elseif {$error < -10e-12 && $extra < 6} {
        set next [list $chosen [expr {$extra + 1}]]
      }
      if {$round == 8 || [dict exists $visited $pin_name,[join $next ,]]} {
        set next [lrange [dict get $best $pin_name] 0 1]
      }
      if {$next ne [list $chosen $extra]} {
        lassign $next chosen extra
        set repeaters [drive_from_ancestor $tap $pin_buffer $pin_location [lindex $path $chosen] $extra]
        utl::info FLW 987 [format "%s %+.0f ps from the aim, tap at %s, %d repeaters" $pin_name \
          [expr {$error * 1e12}] [[lindex $path $chosen] getName] $repeaters]
        dict set extras $pin_name $extra
        incr moved
      }
      lappend updated [list $pin_name $tap $path $chosen $lowest $level $pin_buffer $pin_location]
    }
    set taps $updated
    if {$moved == 0} {
      break
    }
  }

  foreach entry $taps {
    lassign $entry pin_name tap
    foreach master {BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} {
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set error [expr {[pin_clock_arrival $pin_name $clock $corner] - $target}]
      if {$error > -10e-12} {
        break
      }
      set previous [[$tap getMaster] getName]
      $tap swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set weaker [expr {[pin_clock_arrival $pin_name $clock $corner] - $target}]
      if {abs($weaker) >= abs($error)} {
        $tap swapMaster [[ord::get_db] findMaster $previous]
        break
      }
      utl::info FLW 982 [format "%s %+.0f ps from the aim, tap now %s, %+.0f ps" $pin_name \
        [expr {$error * 1e12}] $master [expr {$weaker * 1e12}]]
    }
  }

  estimate_parasitics -placement
  sta::worst_slack_cmd max
  foreach entry $taps {
    set pin_name [lindex $entry 0]
    set arrival [pin_clock_arrival $pin_name $clock $corner]
    utl::info FLW 980 [format "%s at %.0f ps, %+.0f ps from the aim, edge %s" $pin_name \
      [expr {$arrival * 1e12}] [expr {($arrival - $target) * 1e12}] \
      [get_property [get_pins $pin_name] slew_max]]
  }
}
