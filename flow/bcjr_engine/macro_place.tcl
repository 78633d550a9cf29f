# ============================================================================
# macro_place.tcl : bcjr_engine register file placement
# ============================================================================

source $::env(FLOW_COMMON)/macros.tcl

set core   [[ord::get_db_block] getCoreArea]
set left   [ord::dbu_to_microns [$core xMin]]
set bottom [ord::dbu_to_microns [$core yMin]]
set width  [ord::dbu_to_microns [$core dx]]
set height [ord::dbu_to_microns [$core dy]]

set regfiles [macro_instances fakeregfile_128x64 *]
set samples  [lsearch -all -inline -regexp [lmap inst $regfiles {$inst getName}] {smp|sample}]
if {[llength $regfiles] != 4 || [llength $samples] != 1} {
  utl::error FLW 941 "expected four register files, one of them the sample memory"
}
set sample [lindex $samples 0]

# Sample memory
# On the west edge below the sample and prior pins, its pins facing east
# toward the input stage and the three branch-metric readers.
foreach inst $regfiles {
  if {[$inst getName] eq $sample} {
    place_macro_facing $inst $left [expr {$bottom + 0.05 * $height}] east
  }
}

# Forward-metric memories
# A row across the middle, east of the recursion room and west of the LLR
# unit. Their pins face west: the forward metric registers sit in the
# recursion loop, so their write wires stay short and the read data, which
# enters the LLR pipeline with slack, takes the longer way round.
set x [expr {$left + 0.62 * $width}]
set y [expr {$bottom + 0.5 * $height - 16.8}]
foreach inst $regfiles {
  if {[$inst getName] ne $sample} {
    place_macro_facing $inst $x $y west
    set x [expr {$x + 8.36 + 4.32}]
  }
}
