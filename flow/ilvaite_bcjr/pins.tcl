# ==============================================================================
# pins.tcl : north and south pin edges
# ==============================================================================

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
  if {![llength $names]} { utl::error FLW 911 "no ports match $patterns" }
  return $names
}

# The pass-through pins are placed with their stage flops
# (pass_through.tcl).
set north [port_names {smp_* reg_* clk_* rst_*}]
set south [port_names {pri_* ext_* scan_* mbist_*}]
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $south -region bottom:*
