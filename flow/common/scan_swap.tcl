# ============================================================================
# scan_swap.tcl : replace plain flip-flops by scan flip-flops
# ============================================================================

# Each DFFHQNx<n> becomes SDFHx<n> of the same threshold voltage, under the
# same name and on the same D, CLK and QN nets, with SE on the scan enable.
# SI stays open until the chains are stitched after global placement.
# Flip-flops with an asynchronous set or reset have no scan twin and stay.
proc scan_swap {scan_enable_port} {
  set block [ord::get_db_block]
  set db    [ord::get_db]

  set enable_term [$block findBTerm $scan_enable_port]
  if {$enable_term eq "NULL" || [$enable_term getNet] eq "NULL"} {
    utl::error FLW 901 "scan_swap: port $scan_enable_port is missing or drives nothing"
  }
  set enable_net [$enable_term getNet]

  set swapped 0
  foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $plain -> drive flavor]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} {
      utl::error FLW 902 "scan_swap: no SDFHx${drive}_ASAP7_75t_$flavor for [$inst getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set placed [$inst isPlaced]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    if {$placed} {
      $scan setOrient $orient
      $scan setLocation $x $y
      $scan setPlacementStatus PLACED
    }
    incr swapped
  }

  set kept 0
  foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
      incr kept
    }
  }
  utl::info FLW 903 "scan_swap: $swapped flip-flops swapped, $kept other flip-flops kept"
  return $swapped
}
