# ============================================================================
# slvt_share.tcl : share of SLVT cells at each level and chip
# ============================================================================

# Run in openroad with ENGINE_ODB and TOP_ODB, the final databases of the
# partition and the top. Exits 1 on a share over the limit or an input that
# cannot be read.

set limit_pct           32.0
set partition           bcjr_engine
set partitions_expected 4

# Fillers, decaps, taps, endcaps and antenna cells hold no logic and would
# dilute the share, so only logic cells count: the classes below, with
# tie cells and clock-tree cells among them. Macros and partitions are
# counted apart.
set counted_types {CORE CORE_TIEHIGH CORE_TIELOW}
set skipped_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}

foreach name {ENGINE_ODB TOP_ODB} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "CHECK slvt_share - $limit_pct FAIL (no database in $name)"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Cells by threshold flavor
# ----------------------------------------------------------------------------
# Returns a dict of flavor to count, with the macro count under BLOCK and
# the partition count under PARTITION.
proc count_cells {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set counts [dict create SL 0 L 0 R 0 SRAM 0 BLOCK 0 PARTITION 0 skipped 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    set name   [$master getName]
    if {$type eq "BLOCK"} {
      dict incr counts BLOCK
      if {$name eq $::partition} {
        dict incr counts PARTITION
      }
    } elseif {$type in $::skipped_types || [string match ENDCAP* $type]} {
      dict incr counts skipped
    } elseif {$type in $::counted_types && [regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $name -> flavor]} {
      dict incr counts $flavor
    } else {
      puts "CHECK slvt_share - $::limit_pct FAIL (cell $name of class $type in [file tail $file])"
      exit 1
    }
  }
  return $counts
}

proc total {counts} {
  return [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R] + [dict get $counts SRAM]}]
}

set engine [count_cells $::env(ENGINE_ODB)]
set top    [count_cells $::env(TOP_ODB)]
if {[dict get $top PARTITION] != $partitions_expected} {
  puts "CHECK slvt_share - $limit_pct FAIL ([dict get $top PARTITION] instances of $partition in the top)"
  exit 1
}

set chip [dict create]
foreach flavor {SL L R SRAM} {
  dict set chip $flavor [expr {[dict get $top $flavor] + $partitions_expected * [dict get $engine $flavor]}]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts [format "%-12s %8s %8s %8s %8s %8s %8s" level cells SLVT LVT RVT SRAM skipped]
set failed 0
set lines {}
foreach {level counts} [list bcjr_engine $engine ilvaite_bcjr $top chip $chip] {
  set cells [total $counts]
  if {$cells == 0} {
    puts "CHECK slvt_share_$level - $limit_pct FAIL (no logic cells)"
    exit 1
  }
  set skipped [expr {[dict exists $counts skipped] ? [dict get $counts skipped] : "-"}]
  puts [format "%-12s %8d %8d %8d %8d %8d %8s" $level $cells \
    [dict get $counts SL] [dict get $counts L] [dict get $counts R] [dict get $counts SRAM] $skipped]
  set share [expr {100.0 * [dict get $counts SL] / $cells}]
  set verdict [expr {$share > $limit_pct ? "FAIL" : "PASS"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  lappend lines [format "CHECK slvt_share_%s %.1f %.1f %s" $level $share $limit_pct $verdict]
}
puts [join $lines "\n"]
exit $failed
