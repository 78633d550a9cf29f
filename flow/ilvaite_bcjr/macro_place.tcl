# ==============================================================================
# macro_place.tcl : partition cluster and frame buffer
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The instance of one master whose name ends in the given word
proc find_macro {master word} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "*$word" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "expected one $master named *$word, found [llength $found]"
  }
  return [lindex $found 0]
}

# Macro origins sit on the 48 nm M4 and M5 track grid, so that the pins of
# the partitions and SRAMs line up with the top's tracks.
proc snap {value {direction floor}} {
  set steps [expr {double($value) / 0.048}]
  if {$direction eq "ceil"} {
    set steps [expr {ceil($steps - 1e-6)}]
  } else {
    set steps [expr {floor($steps + 1e-6)}]
  }
  return [expr {$steps * 0.048}]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
set core  [$block getCoreArea]
set left   [expr {double([$core xMin]) / $dbu}]
set bottom [expr {double([$core yMin]) / $dbu}]
set right  [expr {double([$core xMax]) / $dbu}]
set top    [expr {double([$core yMax]) / $dbu}]

set pt_strip     6.48
set channel      10.8
set south_strip  8.64
set ram_channel  16.2
set min_strip    8.0

# ------------------------------------------------------------------------------
# Partition cluster, east side
# ------------------------------------------------------------------------------
# Every copy stands in R0. The north row is rail I and the south row rail Q,
# so each boundary pair shares one vertical channel.
set engine [[find_macro bcjr_engine u_engine0] getMaster]
set engine_width  [expr {double([$engine getWidth]) / $dbu}]
set engine_height [expr {double([$engine getHeight]) / $dbu}]

set east_column [snap [expr {$right - $pt_strip - $engine_width}]]
set west_column [snap [expr {$east_column - $channel - $engine_width}]]
set south_row   [snap [expr {$bottom + $south_strip}] ceil]
set north_row   [snap [expr {$south_row + $engine_height + $channel}] ceil]

set north_strip [expr {$top - $north_row - $engine_height}]
if {$north_strip < $min_strip} {
  utl::error FLW 902 "north strip is [format %.2f $north_strip] um: the outline is too low for the partitions"
}

foreach {name x y} [list u_engine0 $west_column $north_row \
                         u_engine1 $east_column $north_row \
                         u_engine2 $west_column $south_row \
                         u_engine3 $east_column $south_row] {
  set inst [find_macro bcjr_engine $name]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}

# ------------------------------------------------------------------------------
# Frame buffer, west of the cluster
# ------------------------------------------------------------------------------
# Each rail's pair stands beside that rail's row. The west macro is mirrored
# so that both pin edges face the shared channel, which holds the writer and
# reader registers.
set ram [[find_macro fakeram7_256x256 u_fb_ia*] getMaster]
set ram_width  [expr {double([$ram getWidth]) / $dbu}]
set ram_height [expr {double([$ram getHeight]) / $dbu}]

set west_ram [snap [expr {$left + $pt_strip}] ceil]
set east_ram [snap [expr {$west_ram + $ram_width + $ram_channel}] ceil]
set word_strip [expr {$west_column - $east_ram - $ram_width}]
if {$word_strip < $min_strip} {
  utl::error FLW 903 "word register strip is [format %.2f $word_strip] um: the outline is too narrow"
}

set rail_i [snap [expr {$north_row + ($engine_height - $ram_height) / 2}]]
set rail_q [snap [expr {$south_row + ($engine_height - $ram_height) / 2}]]

foreach {name x y orient} [list u_fb_ia $west_ram $rail_i MY \
                                u_fb_ib $east_ram $rail_i R0 \
                                u_fb_qa $west_ram $rail_q MY \
                                u_fb_qb $east_ram $rail_q R0] {
  set inst [find_macro fakeram7_256x256 "${name}*"]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

utl::info FLW 906 [format "strips (um): north %.2f south %.2f word %.2f ram channel %.2f pt %.2f" \
  $north_strip [expr {$south_row - $bottom}] $word_strip $ram_channel $pt_strip]
