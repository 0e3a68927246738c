# SUPPLIES
set block [ord::get_db_block]
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  error "check floorplan: [llength $unconnected] supply pins are unconnected, such as [lrange $unconnected 0 4]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# MACROS
set core [$block getCoreArea]
set site_width [[lindex [$block getRows] 0] getSpacing]
set legal_orients {R0 MX MY R180}
set macros [lmap inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set inst } else { continue }
}]
set faults {}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  if {[$macro getOrient] ni $legal_orients} {
    lappend faults "$name has orientation [$macro getOrient]"
  }
  if {([$box xMin] - [$core xMin]) % $site_width} {
    lappend faults "$name is off the site grid"
  }
  foreach other $macros {
    if {$other eq $macro || [$other getName] < $name} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}
if {[llength $faults]} {
  error "check floorplan: illegal macros: [join $faults {, }]"
}
puts "check floorplan: supplies connected, [llength $macros] macros legal"
