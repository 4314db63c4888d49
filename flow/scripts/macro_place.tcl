source [file join [file dirname [info script]] floorplan_geometry.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outline [mre_outline_from_block]
lassign [mre_tiers $outline] upper_tier lower_tier

# Each table is found by its macro and by the unit that owns it. The bank is the first number
# in the instance name after the unit, and a unit with one macro is bank 0.
set tables {
  key_bank   fakeram_256x128  key_lookup
  context    fakeram_256x128  context
  address    fakeram_256x128  address_table
  statistics fakeram7_256x256 stats
}
set found [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set table ""
  foreach {candidate candidate_master unit} $tables {
    set at [string first $unit $name]
    if {$master eq $candidate_master && $at >= 0} {
      set table $candidate
      set bank 0
      regexp {(\d+)} [string range $name [expr {$at + [string length $unit]}] end] -> bank
      break
    }
  }
  if {$table eq ""} {
    error "macro $name ($master) belongs to no known table"
  }
  if {[dict exists $found $table,$bank]} {
    error "macros [dict get $found $table,$bank] and $name both look like $table bank $bank"
  }
  dict set found $table,$bank $name
}

# column, orientation, upper tier, lower tier (west to east)
set columns {
  MY {context,0 key_bank,0}
  R0 {context,1 key_bank,1}
  MY {context,2 address,0}
  R0 {context,3 {}}
  MY {statistics,0 statistics,1}
  R0 {statistics,2 statistics,3}
}
set placed 0
foreach {orient slots} $columns {
  foreach slot $slots {
    if {$slot eq ""} continue
    if {![dict exists $found $slot]} {
      error "no macro found for $slot"
    }
    incr placed
  }
}
if {$placed != [dict size $found]} {
  error "found [dict size $found] macros, the columns hold $placed"
}

# The pin edges of columns 1 and 2 face channel A, 3 and 4 channel B, 5 and 6 channel C, and the
# backs of columns 2 and 3, and 4 and 5, abut. Channel C gives way first when the arm is narrow.
set widths {}
foreach {orient slots} $columns {
  set inst [$block findInst [dict get $found [lindex $slots 0]]]
  lappend widths [expr {double([[$inst getMaster] getWidth]) / $dbu}]
}
set gaps [list $::mre_channel_a 0.0 $::mre_channel_b 0.0 $::mre_channel_c]
set needed [expr [join $widths +] + [join $gaps +]]
set room [expr {[dict get $outline notch_x] - [dict get $outline core_llx]}]
set short [expr {$needed - $room + 5 * $::mre_site_width}]
if {$short > 0} {
  set channel_c [expr {$::mre_channel_c - $short}]
  if {$channel_c < $::mre_channel_c_least} {
    error [format "macro columns need %.2f um and the west arm has %.2f um, even with channel C at %.1f um" \
      [expr {$needed - $::mre_channel_c + $::mre_channel_c_least}] $room $::mre_channel_c_least]
  }
  lset gaps 4 $channel_c
  puts [format "macros: channel C narrowed to %.2f um" $channel_c]
}

set x [dict get $outline core_llx]
set column 0
foreach {orient slots} $columns {
  foreach slot $slots y [list $upper_tier $lower_tier] {
    if {$slot eq ""} continue
    set inst [$block findInst [dict get $found $slot]]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set halo [expr {round($::mre_macro_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
    puts [format "macros: %-14s %-40s column %d %s at (%.3f, %.3f)" $slot [$inst getName] [expr {$column + 1}] $orient $x $y]
  }
  set x [expr {$x + [lindex $widths $column]}]
  if {$column < 5} {
    set x [expr {[dict get $outline core_llx] + [mre_snap_up [expr {$x + [lindex $gaps $column] - [dict get $outline core_llx]}] $::mre_site_width]}]
  }
  incr column
}
