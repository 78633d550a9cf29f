# ==============================================================================
# engine_hold_estimate.tcl : partition hold under sign-off's modes at global route
# ==============================================================================

# The partition's flow repairs hold against its own constraints, whose inputs
# take the stated edges. Sign-off drives every input through a BUFx4 and
# times each of its modes at SS, TT and FF. This check reads the partition's
# globally routed database with the router's estimates under each sign-off
# mode and fails on any hold miss, so that a run is judged before detailed
# routing. Run R11's partition database, which missed hold at sign-off on 72
# endpoints at FF, fails it (73 at FF, worst -12.8 ps) in every mode.
source $::env(SCRIPTS_DIR)/util.tcl

# A failure ends the script by utl::error, which the run target reports.
proc give_up {message} {
  puts "CHECK engine_hold_estimate_$::env(MODE) - 0 FAIL ($message)"
  flush stdout
  utl::error FLW 993 $message
}

if {[llength $::env(CORNERS)] != 3} {
  give_up "three corners wanted, not $::env(CORNERS)"
}
# With scan_en held at 1 the kit's clock gates pass no rising edge (see
# kit_libraries.tcl), and shift would time no register. Each corner's
# libraries are read from copies without the gate's arc condition.
source $::env(REPO_DIR)/flow/common/kit_libraries.tcl
foreach corner $::env(CORNERS) {
  set key [string toupper $corner]_LIB_FILES
  set mended_dir $::env(OBJECTS_DIR)/hold_liberty_$corner
  set libraries {}
  foreach library $::env($key) {
    if {[file extension $library] eq ".lib"} {
      set library [mend_library $library $mended_dir]
    }
    lappend libraries $library
  }
  if {![string match *$mended_dir* $libraries]} {
    give_up "no clock gate arc to mend in the $corner libraries"
  }
  set ::env($key) $libraries
}
if {[catch {source $::env(SCRIPTS_DIR)/read_liberty.tcl} message]} {
  give_up "libraries: $message"
}
set database $::env(RESULTS_DIR)/5_1_grt.odb
if {![file readable $database]} {
  give_up "no file $database"
}
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing

cd $::env(REPO_DIR)
set ::clock_tree_built 1
if {[catch {source flow/bcjr_engine/sdc/$::env(MODE).sdc} message]} {
  give_up "$::env(MODE).sdc: $message"
}
set_propagated_clock [all_clocks]

set status PASS
set worst Inf
foreach corner $::env(CORNERS) {
  # The misses are found first: the other order crashed openroad (signal 11).
  set misses [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0.0]
  set misses [llength $misses]
  set timed [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -endpoint_path_count 1]
  if {![llength $timed]} {
    give_up "no hold path at $corner"
  }
  set slack [get_property [lindex $timed 0] slack]
  set end [get_full_name [get_property [lindex $timed 0] endpoint]]
  puts [format "%-6s %-5s hold %8.3f ps at %s, %d endpoints below 0" $::env(MODE) $corner $slack $end $misses]
  set worst [expr {min($worst, $slack)}]
  if {$misses} {
    set status FAIL
  }
}
puts [format "CHECK engine_hold_estimate_%s %.3f 0.000 %s" $::env(MODE) [expr {$worst / 1000.0}] $status]
flush stdout
if {$status eq "FAIL"} {
  utl::error FLW 994 "hold missed under $::env(MODE).sdc"
}
