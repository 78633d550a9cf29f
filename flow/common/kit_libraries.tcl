# ============================================================================
# kit_libraries.tcl : ASAP7 libraries and parasitic check for sta
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The kit's clock gates give their falling CLK to GCLK arc a condition on
# ENA and SE, which disables the default arc, so a gated clock would carry
# no rising edge. The timer reads copies without that condition, written
# into mended_dir.
proc mend_library {library mended_dir} {
  set channel [open $library]
  set text [read $channel]
  close $channel
  set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
  if {![regsub -all $pattern $text {\1} text]} {
    return $library
  }
  file mkdir $mended_dir
  set library [file join $mended_dir [file tail $library]]
  set channel [open $library w]
  puts -nonewline $channel $text
  close $channel
  return $library
}

proc kit_libraries {kit_corner mended_dir} {
  set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libraries {}
  foreach vt {LVT RVT SLVT} {
    foreach {part date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libraries $library_dir/asap7sc7p5t_${part}_${vt}_${kit_corner}_nldm_$date.lib.gz
    }
    lappend libraries $library_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
  }
  lappend libraries $library_dir/fakeram7_256x256.lib $library_dir/fakeregfile_128x64.lib

  file mkdir $mended_dir
  set read_list {}
  foreach library $libraries {
    if {![file readable $library]} {
      error "no library $library"
    }
    if {[file extension $library] eq ".lib"} {
      set library [mend_library $library $mended_dir]
    }
    lappend read_list $library
  }
  return $read_list
}

# ----------------------------------------------------------------------------
# Parasitic annotation
# ----------------------------------------------------------------------------
# A SPEF read under the wrong names leaves nets bare without an error.
# Tie cells carry constants, and the tree's dummy loads, unused input bits
# and unused partition outputs reach no other pin, so all are left out.
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> count] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "unread annotation report"
  }
  set bare {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set net [get_nets -quiet $name]
      if {![llength [get_ports -quiet $name]] || ![llength $net] || [net_pin_count $net] > 1} {
        lappend bare $name
      }
    } elseif {[$pin net] ne "NULL" && [net_pin_count [$pin net]] > 1 &&
              ![string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend bare $name
    }
  }
  if {[llength $bare] || $partial} {
    error "[llength $bare] drivers without parasitics ([lrange $bare 0 2]), $partial partly annotated"
  }
}

# Pins of a net across the hierarchy, top-level ports included
proc net_pin_count {net} {
  set count 0
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    $iterator next
    incr count
  }
  $iterator finish
  return $count
}
