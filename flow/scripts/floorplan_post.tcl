source [file join [file dirname [info script]] floorplan_geometry.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set outline [mre_outline_from_block]
set notch_x [expr {round([dict get $outline notch_x] * $dbu)}]
set notch_y [expr {round([dict get $outline notch_y] * $dbu)}]
set die_x [expr {round([dict get $outline die_width] * $dbu)}]
set die_y [expr {round([dict get $outline die_height] * $dbu)}]

# notch held for placement
odb::dbBlockage_create $block $notch_x $notch_y $die_x $die_y

# notch held on every routing layer
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $notch_x $notch_y $die_x $die_y
  }
}

# rows end at the notch
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $notch_y || [$box xMax] <= $notch_x} continue
  set name [$row getName]
  set site [$row getSite]
  lassign [$row getOrigin] origin_x origin_y
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  set sites [expr {($notch_x - $origin_x) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $origin_x $origin_y $orient $direction $sites $spacing
  incr cut
}
puts "floorplan: $cut rows cut at the notch"
