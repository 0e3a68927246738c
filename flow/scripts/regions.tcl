# PLACEMENT REGIONS
# Each listed unit is held in its part of the floorplan. The placer keeps every other cell out of
# a region, so a region must hold whole units and leave room around it.
source $::env(LEVEL_BUILD)/floorplan/regions.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

foreach entry $placement_regions {
  lassign $entry name box pattern
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    # The database keeps bus brackets in names escaped.
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "regions: $name matches no instance ($pattern)"
  }
  puts "regions: $name holds $members instances"
}
