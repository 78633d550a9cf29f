# ============================================================================
# views.tcl : hand-off Liberty and LEF of one corner
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# Final constraints without the ports' driving cells, because
# write_timing_model counts a port's driving cell into every arc from that
# port, clock ports included, and the integrator's own driver would then be
# counted twice. The partition's constraints give input transitions instead
# and have none to drop.
set channel [open $::env(RESULTS_DIR)/6_final.sdc]
set constraints [read $channel]
close $channel
set dropped [regsub -all -line {^set_driving_cell .*$} $constraints {} constraints]
if {$dropped == 0 && ![regexp -line {^set_input_transition } $constraints]} {
  utl::error FLW 960 "6_final.sdc holds neither a set_driving_cell line to drop nor input transitions"
}
set channel [open $::env(RESULTS_DIR)/6_final_views.sdc w]
puts -nonewline $channel $constraints
close $channel
utl::info FLW 961 "$dropped driving-cell lines dropped"

load_design 6_final.odb 6_final_views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Timing view
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 962 "one corner a session, not $::env(CORNERS)"
}
file mkdir $::env(HANDOFF_DIR)
write_timing_model -scene $::env(CORNERS) \
  $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).lib

# Abstract
# Supply straps on the layers in SUPPLY_PIN_LAYERS become pins of the
# abstract too, in this session only.
if {$::env(WRITE_LEF)} {
  set block [ord::get_db_block]
  foreach layer_name $::env(SUPPLY_PIN_LAYERS) {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      set port [lindex [$net getBTerms] 0]
      if {$port eq ""} {
        utl::error FLW 963 "supply net [$net getName] has no pin"
      }
      set shapes 0
      foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $layer} {
            continue
          }
          set pin [odb::dbBPin_create $port]
          odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          $pin setPlacementStatus FIRM
          incr shapes
        }
      }
      utl::info FLW 964 "[$net getName]: $shapes pin shapes on $layer_name"
      if {$shapes == 0} {
        utl::error FLW 965 "supply net [$net getName] has no strap on $layer_name"
      }
    }
  }
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$::env(DESIGN_NAME).lef
}
