# ============================================================================
# flat_timing.tcl : flat timing of the top with its partitions
# ============================================================================

# Run in sta with TOP_OUT and ENGINE_OUT (the sign-off output folders of
# the two levels), CORNER (slow or fast) and REPORT (the figures file).
# Exits 1 on a negative slack, an edge or clock offset over its bar, or an
# input or figure that cannot be read.

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach name {TOP_OUT ENGINE_OUT CORNER REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "CHECK flat_timing - 0 FAIL ($name is not set)"
    exit 1
  }
}
proc give_up {message} {
  puts "CHECK flat_timing_$::env(CORNER) - 0 FAIL ($message)"
  exit 1
}

set corners {slow SS fast FF}
set corner $::env(CORNER)
if {![dict exists $corners $corner]} {
  give_up "corner $corner is neither slow nor fast"
}
set kit_corner [dict get $corners $corner]
set modes      {func shift bist}
set instances  {u_engine0 u_engine1 u_engine2 u_engine3}
set clock_port clk_core

set top_out        [file normalize $::env(TOP_OUT)]
set engine_out     [file normalize $::env(ENGINE_OUT)]
set report         [file normalize $::env(REPORT)]
set inputs_report  [file rootname $report]_inputs.txt
set clocks_report  [file rootname $report]_clocks.txt
set top_netlist    $top_out/layout/final.v
set engine_netlist $engine_out/layout/final.v
set top_spef       $top_out/parasitics/$kit_corner.spef
set engine_spef    $engine_out/parasitics/$kit_corner.spef
file delete -force $report $inputs_report $clocks_report
foreach file [list $top_netlist $engine_netlist $top_spef $engine_spef] {
  if {![file readable $file]} {
    give_up "no file $file"
  }
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common/kit_libraries.tcl
set mended_dir [file join [file dirname $report] liberty_$kit_corner]
if {[catch {kit_libraries $kit_corner $mended_dir} read_list]} {
  give_up $read_list
}

suppress_msg 1212
foreach library $read_list {
  read_liberty $library
}

set macro_cells {fakeram7_256x256 fakeregfile_128x64}
foreach name $macro_cells {
  if {![llength [get_lib_cells -quiet */$name]]} {
    give_up "no library cell $name"
  }
}

# ----------------------------------------------------------------------------
# Partition port groups
# ----------------------------------------------------------------------------
# Every partition input is held to its own group's transition, registered
# or not, since the partition was signed off with that transition.
cd $root
if {[catch {source flow/bcjr_engine/sdc/budgets.tcl} message]} {
  give_up "budgets.tcl: $message"
}
if {![info exists port_budgets] || [catch {dict size $port_budgets}]} {
  give_up "budgets.tcl sets no port_budgets table"
}
dict for {group fields} $port_budgets {
  if {[catch {dict size $fields}] || ![dict exists $fields ports] || ![dict exists $fields direction]} {
    give_up "port group $group has no ports or direction"
  }
  set direction [dict get $fields direction]
  if {$direction ni {in out}} {
    give_up "port group $group has direction $direction"
  }
  if {$direction eq "in" && (![dict exists $fields slew_ps] ||
      ![string is double -strict [dict get $fields slew_ps]] || [dict get $fields slew_ps] <= 0)} {
    give_up "port group $group has no transition (slew_ps)"
  }
}

proc port_groups {port direction} {
  set found {}
  dict for {group fields} $::port_budgets {
    if {[dict get $fields direction] ne $direction} {
      continue
    }
    foreach pattern [dict get $fields ports] {
      if {[string match $pattern $port]} {
        lappend found $group
        break
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
# OpenSTA has no command that removes one mode's constraints, and the
# reference-pin input delays of the port budgets cannot be set twice, so
# every mode reads and links the netlists afresh.
proc load_design {} {
  read_verilog $::engine_netlist
  read_verilog $::top_netlist
  link_design -no_black_boxes ilvaite_bcjr
  foreach instance $::instances {
    set found [get_cells -quiet $instance]
    if {![llength $found] || [get_property $found ref_name] ne "bcjr_engine"} {
      give_up "no partition instance $instance"
    }
  }

  read_spef $::top_spef
  foreach instance $::instances {
    read_spef -path $instance $::engine_spef
  }

  if {[catch check_annotation message]} {
    give_up $message
  }
}

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# Midway between the early and late rising clk_core arrival, in ps
proc clock_arrival_ps {pin} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals clk_core]} {
    return ""
  }
  return [expr {[lindex [dict values [dict get $arrivals clk_core]] 0] * 1e12}]
}

set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set results {}
set worst Inf
foreach mode $modes {
  load_design

  # The port-budget helper remembers the ports that took a reference-pin
  # delay, and those belonged to the netlist just replaced.
  if {[namespace exists ::clock_arrival]} {
    set ::clock_arrival::referenced {}
  }

  # The top's constraints count the port budgets from the mean clock
  # arrival at the top's own registers, the reference the block's integrator
  # gets, and leave the partitions' registers out of that mean here too, so
  # that this session and the top's sign-off time the ports alike.
  cd $root
  if {[catch {source flow/ilvaite_bcjr/sdc/$mode.sdc} message]} {
    give_up "$mode.sdc: $message"
  }

  # The partition's register files have a typical view only. The partition's
  # own constraints give them the wider derate, and the top's do not name
  # them, so it is set here.
  set register_file [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -early 0.90 -cell_delay $register_file
  set_timing_derate -late  1.10 -cell_delay $register_file

  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation

  # The worst path of all, then the worst that crosses a partition's edge,
  # which the partitions' timing views hide from the top's sign-off.
  set boundary [get_pins -quiet [lmap instance $instances { string cat $instance /* }]]
  if {![llength $boundary]} {
    give_up "no pins on the partitions' edges"
  }
  # Each partition input's slowest edge and worst slacks at its first
  # cells, in the functional mode: the slow edges that the partitions'
  # one-figure timing views do not see. An input that no cell inside
  # reads has no edge to judge and is listed as unread.
  if {$mode eq "func"} {
    set input_lines {}
    set reset_lines {}
    set matched     {}
    set reached     {}
    set edge_faults {}
    set worst_excess -Inf
    set worst_input  -
    set input_count  0
    set over_count   0
    foreach instance $instances {
      foreach pin [get_pins $instance/*] {
        set port [get_property $pin lib_pin_name]
        if {$port eq $clock_port} {
          continue
        }
        set direction [get_property $pin direction]
        if {$direction ni {input output}} {
          give_up "partition port $port is $direction"
        }
        set direction [dict get {input in output out} $direction]
        set groups [port_groups $port $direction]
        if {![llength $groups]} {
          give_up "partition port $port is in no port group"
        }
        if {[llength $groups] > 1} {
          give_up "partition port $port is in port groups [join $groups {, }]"
        }
        set group [lindex $groups 0]
        dict set matched $group 1
        if {$direction ne "in"} {
          continue
        }

        set inner [get_nets -quiet $instance/$port]
        if {![llength $inner]} {
          give_up "no net inside [get_full_name $pin]"
        }
        set cells 0
        set slew  0.0
        set setup Inf
        set hold  Inf
        foreach leaf [get_pins -quiet -of_objects $inner] {
          if {[get_property $leaf direction] ne "input" || [get_property $leaf is_hierarchical]} {
            continue
          }
          incr cells
          set slew  [expr {max($slew,  [get_property $leaf slew_max])}]
          set setup [expr {min($setup, [get_property $leaf slack_max])}]
          set hold  [expr {min($hold,  [get_property $leaf slack_min])}]
        }
        set outer [get_nets -quiet -of_objects $pin]
        set top_net [expr {[llength $outer] ? [get_full_name $outer] : "-"}]

        set limit [dict get $port_budgets $group slew_ps]
        set shown [format %.1f $slew]
        incr input_count
        if {$top_net eq "-"} {
          set verdict FAIL
          lappend edge_faults "[get_full_name $pin] is not connected at the top"
        } elseif {!$cells} {
          set verdict unread
          set shown   -
        } elseif {$slew <= 0.0} {
          set verdict FAIL
          lappend edge_faults "[get_full_name $pin] has no edge at its first cells"
        } else {
          dict set reached $group 1
          set verdict [expr {$slew > $limit ? "OVER" : "ok"}]
          if {$slew > $limit} {
            incr over_count
          }
          if {$slew - $limit > $worst_excess} {
            set worst_excess [expr {$slew - $limit}]
            set worst_input  [get_full_name $pin]
          }
        }
        set line [format "%-28s %9s %9.1f %9.1f  %-12s %8.1f  %-7s %s" [get_full_name $pin] $shown \
          $setup $hold $group $limit $verdict $top_net]
        lappend input_lines $line
        if {$port eq "rst_core_n"} {
          lappend reset_lines $line
        }
      }
    }
    dict for {group fields} $port_budgets {
      if {![dict exists $matched $group]} {
        give_up "port group $group matches no partition port"
      }
      if {[dict get $fields direction] eq "in" && ![dict exists $reached $group]} {
        lappend edge_faults "no input of port group $group reaches a cell"
      }
    }
    if {[llength $reset_lines] != [llength $instances]} {
      give_up "rst_core_n is not an input of every partition"
    }

    set input_header [format "%-28s %9s %9s %9s  %-12s %8s  %-7s %s" \
      input slew_ps setup_ps hold_ps group limit_ps verdict top_net]
    set channel [open $inputs_report w]
    puts $channel $input_header
    foreach line $input_lines {
      puts $channel $line
    }
    foreach fault $edge_faults {
      puts $channel "FAIL $fault"
    }
    close $channel

    # Partition clocks
    # The timer keeps no slew or arrival at a hierarchical pin, so each
    # partition's clock edge is read at the top's driver outside and at the
    # first cells inside, and its insertion delay counts from those cells.
    # The means count flip-flops only, as sign-off's clock mean does. The
    # register files' clock pins are listed apart.
    if {![namespace exists ::clock_arrival]} {
      give_up "no clock arrival helper after func.sdc"
    }
    set latencies [::clock_arrival::latencies $macro_cells]
    if {![dict exists $latencies clk_core]} {
      give_up "clk_core reaches no register"
    }
    set register_sum   [dict create top 0.0]
    set register_count [dict create top 0]
    foreach instance $instances {
      dict set register_sum   $instance 0.0
      dict set register_count $instance 0
    }
    dict for {clock_pin corners} [dict get $latencies clk_core] {
      set owner top
      foreach instance $instances {
        if {[string match $instance/* [sta::get_full_name $clock_pin]]} {
          set owner $instance
        }
      }
      set arrival [expr {[lindex [dict values $corners] 0] * 1e12}]
      dict set register_sum $owner [expr {[dict get $register_sum $owner] + $arrival}]
      dict incr register_count $owner
    }

    set register_files [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_128x64"]
    set clock_faults {}
    set clock_lines  {}
    set clock_header [format "%-10s %9s %9s %10s %9s %9s %9s %9s %9s %9s  %-11s %s" partition driver_ps \
      first_ps arrival_ps registers mean_ps offset_ps insert_ps files_ps file_pins verdict "driver, first cell"]
    set top_registers [dict get $register_count top]
    if {$top_registers} {
      set top_mean [expr {[dict get $register_sum top] / $top_registers}]
      lappend clock_lines [format "%-10s %9s %9s %10s %9d %9.1f %9s %9s %9s %9s  %-11s %s" \
        top - - - $top_registers $top_mean - - - - - -]
    } else {
      set top_mean -
      lappend clock_faults "no register of the top's own on clk_core"
    }
    # The bars are sign-off's clock-pin slew and port-register offset for
    # ASAP7. They apply at SS, and at FF the figures are listed only.
    set edge_bar     [expr {$corner eq "slow" ? 60.0 : "-"}]
    set offset_bar   [expr {$corner eq "slow" ? 30.0 : "-"}]
    set worst_edge   -Inf
    set worst_offset -Inf
    set edge_owner   -
    set offset_owner -

    foreach instance $instances {
      set faults {}

      # Edge at the top's driver
      set driver_slew -
      set driver      -
      set outer [get_nets -quiet -of_objects [get_pins $instance/$clock_port]]
      foreach candidate [get_pins -quiet -of_objects $outer] {
        if {[get_property $candidate direction] eq "output" && ![get_property $candidate is_hierarchical]} {
          set driver      [get_full_name $candidate]
          set driver_slew [format %.1f [get_property $candidate slew_max]]
        }
      }
      if {$driver eq "-"} {
        lappend faults "no cell of the top drives $instance/$clock_port"
      }

      # Edge and arrival at the first cells
      set first_slew    -Inf
      set first_arrival Inf
      set first_cell    -
      foreach leaf [get_pins -quiet -of_objects [get_nets -quiet $instance/$clock_port]] {
        if {[get_property $leaf direction] ne "input" || [get_property $leaf is_hierarchical]} {
          continue
        }
        set arrival [clock_arrival_ps $leaf]
        if {$arrival eq ""} {
          lappend faults "no rising clk_core at [get_full_name $leaf]"
          continue
        }
        set first_arrival [expr {min($first_arrival, $arrival)}]
        if {[get_property $leaf slew_max] > $first_slew} {
          set first_slew [get_property $leaf slew_max]
          set first_cell [get_full_name $leaf]
        }
      }
      if {$first_cell eq "-"} {
        lappend faults "no cell inside $instance reads $clock_port"
      } elseif {$first_slew <= 0.0} {
        lappend faults "no edge at $first_cell"
      } elseif {$first_slew > $worst_edge} {
        set worst_edge $first_slew
        set edge_owner $instance
      }

      # Mean arrival at the registers
      set registers [dict get $register_count $instance]
      set mean -
      if {$registers} {
        set mean [expr {[dict get $register_sum $instance] / $registers}]
      } else {
        lappend faults "no register inside $instance on clk_core"
      }

      # Register files, listed only
      set file_sum  0.0
      set file_pins 0
      foreach cell $register_files {
        if {![string match $instance/* [get_full_name $cell]]} {
          continue
        }
        foreach file_pin [get_pins -of_objects $cell] {
          if {[get_property $file_pin direction] ne "input" || ![sta::is_clock $file_pin]} {
            continue
          }
          set arrival [clock_arrival_ps $file_pin]
          if {$arrival eq ""} {
            lappend faults "no rising clk_core at [get_full_name $file_pin]"
            continue
          }
          set file_sum [expr {$file_sum + $arrival}]
          incr file_pins
        }
      }
      set file_mean -
      if {$file_pins} {
        set file_mean [format %.1f [expr {$file_sum / $file_pins}]]
      } else {
        lappend faults "no register file clock inside $instance"
      }

      # Offset and insertion delay
      set offset -
      set insertion -
      if {$mean ne "-" && $top_mean ne "-"} {
        set offset [expr {$mean - $top_mean}]
        if {abs($offset) > $worst_offset} {
          set worst_offset [expr {abs($offset)}]
          set offset_owner $instance
        }
      }
      if {$mean ne "-" && $first_arrival < Inf} {
        set insertion [expr {$mean - $first_arrival}]
      }

      set verdict {}
      if {$edge_bar ne "-" && $first_cell ne "-" && $first_slew > $edge_bar} {
        lappend verdict EDGE
      }
      if {$offset_bar ne "-" && $offset ne "-" && abs($offset) > $offset_bar} {
        lappend verdict OFFSET
      }
      if {[llength $faults]} {
        lappend verdict FAIL
      }
      set verdict [expr {[llength $verdict] ? [join $verdict ,] : "ok"}]
      set figures {}
      foreach value [list $first_slew $first_arrival $mean $offset $insertion] {
        lappend figures [expr {[string is double -strict $value] && abs($value) < Inf ? [format %.1f $value] : "-"}]
      }
      lassign $figures first_shown arrival_shown mean_shown offset_shown insertion_shown
      lappend clock_lines [format "%-10s %9s %9s %10s %9d %9s %9s %9s %9s %9d  %-11s %s, %s" $instance \
        $driver_slew $first_shown $arrival_shown $registers $mean_shown $offset_shown $insertion_shown \
        $file_mean $file_pins $verdict $driver $first_cell]
      foreach fault $faults {
        lappend clock_faults $fault
      }
    }

    set channel [open $clocks_report w]
    puts $channel $clock_header
    foreach line $clock_lines {
      puts $channel $line
    }
    foreach fault $clock_faults {
      puts $channel "FAIL $fault"
    }
    close $channel
  }

  foreach {check side} {setup max hold min} {
    foreach {scope through} [list all {} boundary [list -through $boundary]] {
      set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$through]
      if {![llength $paths]} {
        give_up "no $check path ($scope) in $mode"
      }
      set path  [lindex $paths 0]
      set slack [expr {[sta::time_ui_sta [get_property $path slack]] * 1e9}]
      set end   [get_full_name [get_property $path endpoint]]
      lappend results [format "%-6s %-5s %-6s %-8s %9.3f  %s" $mode $corner $check $scope $slack $end]
      set worst [expr {min($worst, $slack)}]
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# Partition clocks
set checks {}
set states {}
foreach {name figure bar owner} [list clock_edge $worst_edge $edge_bar $edge_owner \
                                      clock_offset $worst_offset $offset_bar $offset_owner] {
  if {[llength $clock_faults] || $figure == -Inf} {
    set note "[llength $clock_faults] clock figures missing, see the clock listing"
    set state FAIL
  } elseif {$bar eq "-"} {
    set note "$owner, listed only since the bar applies at SS"
    set state PASS
  } else {
    set note $owner
    set state [expr {$figure > $bar ? "FAIL" : "PASS"}]
  }
  set shown [expr {$figure == -Inf ? "-" : [format %.1f $figure]}]
  lappend checks [format "CHECK flat_%s_%s %s %s %s (%s)" $name $corner $shown $bar $state $note]
  lappend states $state
}

# Partition input edges
if {[llength $edge_faults] || $worst_excess == -Inf} {
  set state FAIL
} else {
  set state [expr {$over_count ? "FAIL" : "PASS"}]
}
set shown [expr {$worst_excess == -Inf ? "-" : [format %.1f $worst_excess]}]
set note  [format "%d of %d inputs over their transition, worst %s" $over_count $input_count $worst_input]
if {[llength $edge_faults]} {
  set note "[llength $edge_faults] edge figures missing, see the inputs listing; $note"
}
lappend checks [format "CHECK flat_edges_%s %s 0.0 %s (%s)" $corner $shown $state $note]
lappend states $state

set verdict [expr {$worst < 0.0 || "FAIL" in $states ? "FAIL" : "PASS"}]
set summary [format "CHECK flat_timing_%s %.3f 0.000 %s" $corner $worst $verdict]

set report_lines [list [format "%-6s %-5s %-6s %-8s %9s  %s" mode corner check paths slack_ns endpoint]]
lappend report_lines {*}$results "" $input_header {*}$reset_lines "" $clock_header {*}$clock_lines
foreach fault [concat $edge_faults $clock_faults] {
  lappend report_lines "FAIL $fault"
}
lappend report_lines "" {*}$checks $summary
set channel [open $report w]
foreach line $report_lines {
  puts $channel $line
}
close $channel

foreach line $report_lines {
  puts $line
}
exit [expr {$verdict eq "FAIL"}]
