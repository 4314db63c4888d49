source [file join [file dirname [info script]] floorplan_geometry.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set outline [mre_outline_from_block]
set lower_tier [lindex [mre_tiers $outline] 1]
set pin_length 0.288

# Free length of each edge. The west pins stay below the lower macro tier, and the east pins on the
# lower arm, so that no pin faces a macro or the notch.
set spans [dict create \
  west [list [dict get $outline core_lly] [expr {$lower_tier - $::mre_macro_halo}]] \
  east [list [dict get $outline core_lly] [dict get $outline notch_y]] \
  south [list [dict get $outline core_llx] [dict get $outline core_urx]]]

proc track_near {block layer_name position vertical_tracks} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set dbu [$block getDbUnitsPerMicron]
  if {$vertical_tracks} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set index [expr {round(($position * $dbu - $origin) / double($step))}]
  return [expr {double($origin + $index * $step) / $dbu}]
}

proc expand_pins {line} {
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> base first last]} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
      lappend names "$base\[$bit\]"
    }
    return $names
  }
  return [list $line]
}

# groups from the pin order file
set groups {}
set file [open $::env(MRE_PIN_ORDER)]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[regexp {^(west|east|south)\s+(\S+)\s+(\S+)\s+([\d.]+)\s+([\d.]+)$} $line -> edge first_layer second_layer from to]} {
    lappend groups [dict create edge $edge layers [list $first_layer $second_layer] from $from to $to pins {}]
    continue
  }
  set group [lindex $groups end]
  dict lappend group pins {*}[expand_pins $line]
  lset groups end $group
}
close $file

foreach group $groups {
  set edge [dict get $group edge]
  lassign [dict get $spans $edge] start end
  set length [expr {$end - $start}]
  set first [expr {$start + [dict get $group from] * $length}]
  set last [expr {$start + [dict get $group to] * $length}]
  set pins [dict get $group pins]
  set step [expr {($last - $first) / [llength $pins]}]
  set index 0
  foreach pin $pins {
    if {[$block findBTerm $pin] eq "NULL"} {
      error "pin order names $pin, which the design lacks"
    }
    set layer [lindex [dict get $group layers] [expr {$index % 2}]]
    set position [expr {$first + ($index + 0.5) * $step}]
    set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
    switch $edge {
      west {
        set location [list 0 [track_near $block $layer $position 0]]
        set size [list $pin_length $width]
      }
      east {
        set location [list [dict get $outline die_width] [track_near $block $layer $position 0]]
        set size [list $pin_length $width]
      }
      south {
        set location [list [track_near $block $layer $position 1] 0]
        set size [list $width $pin_length]
      }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# every port must be in the file
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    error "pin [$bterm getName] is missing from the pin order"
  }
}
