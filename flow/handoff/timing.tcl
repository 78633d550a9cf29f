# ============================================================================
# timing.tcl : hand-off timing reports of one level and corner
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set session "timing"
proc give_up {message} {
  puts "$::session FAIL ([string map {"\n" " "} $message])"
  exit 1
}

foreach name {LEVEL CORNER NETLIST SPEF OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
set level  $::env(LEVEL)
set corner $::env(CORNER)
if {$level ni {bcjr_engine ilvaite_bcjr}} {
  give_up "level $level is neither bcjr_engine nor ilvaite_bcjr"
}
if {$corner ni {SS TT FF}} {
  give_up "corner $corner is not SS, TT or FF"
}
set session "timing $level $corner"

set netlist [file normalize $::env(NETLIST)]
set spef    [file normalize $::env(SPEF)]
set out     [file normalize $::env(OUT)]
set needed  [list $netlist $spef]
if {$level eq "ilvaite_bcjr"} {
  if {![info exists ::env(ENGINE_LIB)] || $::env(ENGINE_LIB) eq ""} {
    give_up "ENGINE_LIB is not set"
  }
  set engine_lib [file normalize $::env(ENGINE_LIB)]
  lappend needed $engine_lib
}
foreach file $needed {
  if {![file readable $file] || [file size $file] == 0} {
    give_up "no file $file, or it is empty"
  }
}

# Reports of an earlier run must not survive a failed one.
set modes {func shift bist}
foreach mode $modes {
  file delete -force [file join $out $mode]
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/flow/common/kit_libraries.tcl
set mended_dir [file join $out liberty_$corner]
if {[catch {kit_libraries $corner $mended_dir} read_list]} {
  give_up $read_list
}
if {$level eq "ilvaite_bcjr"} {
  lappend read_list $engine_lib
}

suppress_msg 1212
foreach library $read_list {
  if {[catch {read_liberty $library} message]} {
    give_up "$library: $message"
  }
}

# The timer keeps what it has read, and the mended kit copies are no
# part of the reports, so they are removed.
file delete -force $mended_dir

# ----------------------------------------------------------------------------
# Report procedures
# ----------------------------------------------------------------------------
proc start_report {file title} {
  set channel [open $file w]
  puts $channel "$title"
  puts $channel "$::level, mode $::mode, corner $::corner"
  puts $channel "netlist    $::netlist"
  puts $channel "parasitics $::spef"
  if {[info exists ::engine_lib]} {
    puts $channel "partition  $::engine_lib"
  }
  puts $channel ""
  close $channel
}

proc append_line {file text} {
  set channel [open $file a]
  puts $channel $text
  close $channel
}

proc require_text {file pattern} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -- $pattern $text]} {
    give_up "[file tail $file] of $::mode holds no '$pattern'"
  }
}

# Slack of a path end in ps, or an error on anything but a finite number.
proc slack_ps {path} {
  set slack [get_property $path slack]
  if {![string is double -strict $slack] || [string match -nocase *inf* $slack]} {
    give_up "unparsed slack '$slack' in $::mode"
  }
  return [expr {[sta::time_ui_sta $slack] * 1e12}]
}

# The path ends that find_timing_paths returns last only until its next
# call, so the worst one is read into a dict at once.
proc worst_path {args} {
  set path [lindex [find_timing_paths {*}$args -sort_by_slack -group_path_count 1 \
                      -endpoint_path_count 1] 0]
  if {$path eq ""} {
    return {}
  }
  set capture [get_property $path endpoint_clock]
  if {$capture ni {"" NULL}} {
    set capture [get_name $capture]
  }
  dict create slack [slack_ps $path] \
    start [get_full_name [get_property $path startpoint]] \
    end   [get_full_name [get_property $path endpoint]] \
    capture $capture
}

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# OpenSTA has no command that removes one mode's constraints, and the
# reference-pin input delays of the port budgets cannot be set twice, so
# every mode reads and links the netlist afresh.
set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set report_fields {slew cap input_pins fanout}
set summary_rows {}

foreach mode $modes {
  set mode_dir [file join $out $mode]
  file mkdir $mode_dir

  # Netlist and parasitics
  if {[catch {
    read_verilog $netlist
    link_design -no_black_boxes $level
  } message]} {
    give_up "$mode: $message"
  }
  if {$level eq "ilvaite_bcjr"} {
    foreach instance {u_engine0 u_engine1 u_engine2 u_engine3} {
      set found [get_cells -quiet $instance]
      if {![llength $found] || [get_property $found ref_name] ne "bcjr_engine"} {
        give_up "no partition instance $instance"
      }
    }
  }
  if {[catch {read_spef $spef} message]} {
    give_up "$mode: $message"
  }
  if {[catch check_annotation message]} {
    give_up "$mode: $message"
  }

  # Constraints
  # The port-budget procedures remember the ports that took a reference-pin
  # delay, and those belonged to the netlist just replaced.
  if {[namespace exists ::clock_arrival]} {
    set ::clock_arrival::referenced {}
  }
  cd $root
  if {[catch {source flow/$level/sdc/$mode.sdc} message]} {
    give_up "$mode.sdc: $message"
  }
  foreach real_clock [all_clocks] {
    if {![$real_clock is_virtual]} {
      set_propagated_clock $real_clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  if {![llength [all_clocks]]} {
    give_up "$mode.sdc defines no clock"
  }

  # Setup and hold
  foreach {check side} {setup max hold min} {
    if {[worst_path -path_delay $side] eq ""} {
      give_up "no $check path in $mode"
    }
    set file [file join $mode_dir $check.rpt]
    start_report $file "[string totitle $check]: the 10 worst paths of each path group"
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
      -format full_clock_expanded -fields $report_fields -digits 4 >> $file
    require_text $file {Startpoint}
  }

  # Recovery and removal
  set file [file join $mode_dir recovery_removal.rpt]
  start_report $file "Recovery and removal: the 10 worst paths"
  if {[worst_path -path_delay min_max -path_group asynchronous] ne ""} {
    report_checks -path_group asynchronous -path_delay min_max -group_path_count 10 \
      -endpoint_path_count 1 -format full_clock_expanded -fields $report_fields \
      -digits 4 >> $file
    require_text $file {Startpoint}
  } else {
    append_line $file "There are no recovery or removal checks in this mode."
  }

  # Ports
  set clock_ports {}
  foreach real_clock [all_clocks] {
    foreach source [get_property $real_clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set buses {}
  foreach port [get_ports *] {
    set bus [regsub {\[\d+\]$} [get_full_name $port] {[*]}]
    dict lappend buses $bus $port
  }
  set file [file join $mode_dir ports.rpt]
  start_report $file "Ports: the worst path from or to each port bus (slack in ps)"
  append_line $file [format "%-20s %-6s %-4s %11s  %s" port dir path slack "startpoint -> endpoint"]
  set skipped {}
  foreach bus [lsort [dict keys $buses]] {
    set ports [dict get $buses $bus]
    if {[get_full_name [lindex $ports 0]] in $clock_ports} {
      lappend skipped $bus
      continue
    }
    set direction [get_property [lindex $ports 0] direction]
    set ends {}
    if {$direction in {input bidirect}} {
      lappend ends -from
    }
    if {$direction in {output bidirect tristate}} {
      lappend ends -to
    }
    if {![llength $ends]} {
      give_up "port $bus has direction $direction"
    }
    foreach end $ends {
      foreach side {max min} {
        set path [worst_path -path_delay $side $end $ports]
        if {$path eq ""} {
          set reason "no timed path"
          set values [lsort -unique [lmap port $ports {
            sta::pin_sim_logic_value [sta::get_port_pin $port]
          }]]
          if {$values in {0 1}} {
            set reason "no timed path, held at $values"
          }
          set line [format "%-20s %-6s %-4s %11s  %s" $bus $direction $side - $reason]
        } else {
          set line [format "%-20s %-6s %-4s %11.4f  %s -> %s" $bus $direction $side \
                      [dict get $path slack] [dict get $path start] [dict get $path end]]
        }
        append_line $file $line
      }
    }
  }
  append_line $file ""
  append_line $file "Clock ports, not reported here: [join $skipped {, }]"

  # Slew, capacitance and fanout
  set file [file join $mode_dir electrical.rpt]
  start_report $file "Slew, capacitance and fanout: the worst pin of each check, then every violator"
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -digits 4
  set worst [sta::redirect_string_end]
  foreach {check text} {slew {max slew} capacitance {max capacitance}} {
    if {![string match "*$text*" $worst]} {
      give_up "no $check limit found in $mode"
    }
  }
  append_line $file $worst
  if {![string match "*max fanout*" $worst]} {
    append_line $file "No fanout limit is set, so fanout is not checked.\n"
  }
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4
  set violators [sta::redirect_string_end]
  append_line $file "\nViolators"
  if {[string trim $violators] eq ""} {
    append_line $file "There are no slew, capacitance or fanout violators."
  } else {
    append_line $file $violators
  }

  # Effective constraints
  set file [file join $mode_dir $mode.sdc]
  write_sdc -no_timestamp -digits 4 $file
  require_text $file {create_clock}

  # write_sdc leaves out the analysis type, which the derates rely on.
  append_line $file "set_operating_conditions -analysis_type on_chip_variation"

  # Summary by capture clock
  # Each clock's figures take every check that it captures, recovery and
  # max-delay paths included. The worst path of the mode must be among
  # them, or a path outside every clock would be missed.
  foreach {check side} {setup max hold min} {
    set path [worst_path -path_delay $side]
    if {[dict get $path capture] in {"" NULL}} {
      give_up "worst $check path of $mode ends at [dict get $path end] without a clock"
    }
  }
  set rows {}
  foreach capture [lsort [lmap real_clock [all_clocks] {get_name $real_clock}]] {
    set setup [worst_path -path_delay max -to [get_clocks $capture]]
    if {$setup eq ""} {
      lassign {- - -} wns tns setup_end
    } else {
      set wns [format %.4f [expr {[dict get $setup slack] / 1000.0}]]
      set setup_end [dict get $setup end]
      set limit 100000
      set failing [find_timing_paths -path_delay max -to [get_clocks $capture] -slack_max 0 \
                     -group_path_count $limit -endpoint_path_count 1]
      if {[llength $failing] >= $limit} {
        give_up "more than $limit failing endpoints of $capture in $mode"
      }
      set sum 0.0
      foreach path $failing {
        set sum [expr {$sum + min(0.0, [slack_ps $path])}]
      }
      set tns [format %.4f [expr {$sum / 1000.0}]]
    }
    set hold [worst_path -path_delay min -to [get_clocks $capture]]
    if {$hold eq ""} {
      lassign {- -} hold_slack hold_end
    } else {
      set hold_slack [format %.4f [expr {[dict get $hold slack] / 1000.0}]]
      set hold_end [dict get $hold end]
    }
    lappend rows [join [list $level $mode $corner $capture $wns $tns $hold_slack $setup_end $hold_end] \t]
  }
  set channel [open [file join $mode_dir summary.tsv] w]
  puts $channel [join {level mode corner clock setup_wns_ns setup_tns_ns hold_worst_ns setup_endpoint hold_endpoint} \t]
  puts $channel [join $rows \n]
  close $channel
  lappend summary_rows {*}$rows
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
foreach row $summary_rows {
  lassign [split $row \t] - mode - clock wns tns hold
  puts [format "%-6s %-9s setup %s ns, TNS %s ns, hold %s ns" $mode $clock $wns $tns $hold]
}
puts "$session done (reports in $out)"
