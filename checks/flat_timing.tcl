# ============================================================================
# flat_timing.tcl : flat timing of the top with its partitions
# ============================================================================

# Run in sta with TOP_OUT and ENGINE_OUT (the sign-off output folders of
# the two levels), CORNER (slow or fast) and REPORT (the figures file).
# Exits 1 on a negative slack or an input that cannot be read.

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

set top_out        [file normalize $::env(TOP_OUT)]
set engine_out     [file normalize $::env(ENGINE_OUT)]
set report         [file normalize $::env(REPORT)]
set top_netlist    $top_out/layout/final.v
set engine_netlist $engine_out/layout/final.v
set top_spef       $top_out/parasitics/$kit_corner.spef
set engine_spef    $engine_out/parasitics/$kit_corner.spef
file delete -force $report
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
  # one-figure timing views do not see.
  if {$mode eq "func"} {
    set inputs_report [file rootname $report]_inputs.txt
    set channel [open $inputs_report w]
    puts $channel [format "%-28s %9s %9s %9s  %s" input slew_ps setup_ps hold_ps top_net]
    foreach instance $instances {
      foreach pin [get_pins $instance/*] {
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        set inner [get_nets -quiet $instance/[get_property $pin lib_pin_name]]
        if {![llength $inner]} {
          give_up "no net inside [get_full_name $pin]"
        }
        set slew 0.0
        set setup Inf
        set hold Inf
        foreach leaf [get_pins -quiet -of_objects $inner] {
          if {[get_property $leaf direction] ne "input" || [get_property $leaf is_hierarchical]} {
            continue
          }
          set slew  [expr {max($slew,  [get_property $leaf slew_max])}]
          set setup [expr {min($setup, [get_property $leaf slack_max])}]
          set hold  [expr {min($hold,  [get_property $leaf slack_min])}]
        }
        puts $channel [format "%-28s %9.1f %9.1f %9.1f  %s" [get_full_name $pin] $slew $setup $hold \
          [get_full_name [get_nets -of_objects $pin]]]
      }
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
set verdict [expr {$worst < 0.0 ? "FAIL" : "PASS"}]
set summary [format "CHECK flat_timing_%s %.3f 0.000 %s" $corner $worst $verdict]
set channel [open $report w]
puts $channel [format "%-6s %-5s %-6s %-8s %9s  %s" mode corner check paths slack_ns endpoint]
foreach line $results {
  puts $channel $line
}
puts $channel $summary
close $channel

foreach line $results {
  puts $line
}
puts $summary
exit [expr {$verdict eq "FAIL"}]
