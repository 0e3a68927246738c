# SCAN STITCHING BY LOCATION
# The chains need a placement, and the pins are fixed, so a quick placement without timing comes first.
global_placement -skip_io -density $::env(PLACE_DENSITY)

set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A boustrophedon over horizontal bands, from the band nearest start_y.
proc band_order {insts band start_y} {
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    lappend keyed [list [expr {int(abs($y - $start_y) / $band)}] $x $inst]
  }
  set ordered {}
  set rows [lsort -integer -unique [lmap item $keyed {lindex $item 0}]]
  set turn 0
  foreach row $rows {
    set members [lsearch -all -inline -index 0 -integer $keyed $row]
    set direction [expr {$turn % 2 ? "-decreasing" : "-increasing"}]
    foreach item [lsort -integer $direction -index 1 $members] {
      lappend ordered [lindex $item 2]
    }
    incr turn
  }
  return $ordered
}

proc port_net {block name} {
  [$block findBTerm $name] getNet
}

# Moves an output port onto the net of a chain's last flop.
proc drive_port {block name net} {
  set bterm [$block findBTerm $name]
  $bterm disconnect
  $bterm connect $net
}

proc link_chain {start_net insts} {
  set net $start_net
  foreach inst $insts {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  return $net
}

# FLOPS OF THIS LEVEL
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    lappend flops $inst
  }
}
set flops [lsort -command {apply {{a b} {expr {[lindex [center $a] 0] - [lindex [center $b] 0]}}}} $flops]
set partitions [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hte_channel"} { $inst getName } else { continue }
}]]

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set band [expr {[[ord::get_db_tech] getDbUnitsPerMicron] * 2.16}]
set die_top [[$block getDieArea] yMax]
set share [expr {double([llength $flops]) / $chain_count}]

if {[llength $partitions] == 0} {
  # PARTITION CHAINS
  # Chains split the flops by x, and each snakes down from the inner edge.
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lrange $flops [expr {round($chain * $share)}] [expr {round(($chain + 1) * $share) - 1}]]
    set ordered [band_order $members $band $die_top]
    set last [link_chain [port_net $block "scan_in\[$chain\]"] $ordered]
    drive_port $block "scan_out\[$chain\]" $last
    puts "scan chain $chain: [llength $ordered] flops"
  }
} else {
  # TOP CHAINS
  # Chain 2k + c runs through chain c of partition k, then through the top's own flops of one x slice.
  # Slices and chains are paired in the x order of the partition pins that feed them.
  set per_partition [expr {$chain_count / [llength $partitions]}]
  set feeds {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set partition [$block findInst "u_ch[expr {$chain / $per_partition}]"]
    set local [expr {$chain % $per_partition}]
    set scan_in [$partition findITerm "scan_in\[$local\]"]
    $scan_in disconnect
    $scan_in connect [port_net $block "scan_in\[$chain\]"]
    set scan_out [$partition findITerm "scan_out\[$local\]"]
    if {[$scan_out getNet] eq "NULL"} {
      $scan_out connect [odb::dbNet_create $block "scan_link_$chain"]
    }
    lappend feeds [list [lindex [center $partition] 0] $chain [$scan_out getNet]]
  }
  set slice 0
  foreach feed [lsort -integer -index 0 [lsort -integer -index 1 $feeds]] {
    lassign $feed x chain start_net
    set members [lrange $flops [expr {round($slice * $share)}] [expr {round(($slice + 1) * $share) - 1}]]
    set ordered [band_order $members $band $die_top]
    set last [link_chain $start_net $ordered]
    drive_port $block "scan_out\[$chain\]" $last
    puts "scan chain $chain: partition [expr {$chain / $per_partition}] chain [expr {$chain % $per_partition}], then [llength $ordered] top flops"
    incr slice
  }
}
