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
