# outline
set ::mre_aspect 1.2
set ::mre_notch_width_fraction 0.40
set ::mre_notch_height_fraction 0.45
set ::mre_target_utilization 0.46
set ::mre_core_margin 2.16
set ::mre_site_width 0.054
set ::mre_row_height 0.27

# macro columns
set ::mre_tier_height 84.0
set ::mre_channel_a 12.0
set ::mre_channel_b 12.0
set ::mre_channel_c 22.0
set ::mre_channel_c_least 8.0
set ::mre_macro_halo 2.0

proc mre_snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc mre_snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# Everything below follows from the die height, so that each step derives the same corners
# from the database alone. The notch corner lies on the site and row grid of the core, and
# the core meets the notch without a margin because no pins or rings sit on those edges.
proc mre_outline {die_height} {
  set margin $::mre_core_margin
  set die_width [mre_snap_up [expr {$::mre_aspect * $die_height}] [expr {2 * $::mre_site_width}]]
  set notch_x [expr {$margin + [mre_snap_up [expr {(1.0 - $::mre_notch_width_fraction) * $die_width - $margin}] $::mre_site_width]}]
  set notch_y [expr {$margin + [mre_snap_up [expr {(1.0 - $::mre_notch_height_fraction) * $die_height - $margin}] $::mre_row_height]}]
  set core_urx [expr {$die_width - $margin}]
  set core_ury [expr {$die_height - $margin}]
  set core_box [expr {($core_urx - $margin) * ($core_ury - $margin)}]
  set notch_area [expr {($core_urx - $notch_x) * ($core_ury - $notch_y)}]
  return [dict create \
    die_width $die_width die_height $die_height \
    core_llx $margin core_lly $margin core_urx $core_urx core_ury $core_ury \
    notch_x $notch_x notch_y $notch_y \
    l_core_area [expr {$core_box - $notch_area}]]
}

proc mre_outline_from_block {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  return [mre_outline [expr {double([$die dy]) / $dbu}]]
}

# Both tiers hang from the core's north edge on the row grid.
proc mre_tiers {outline} {
  set core_lly [dict get $outline core_lly]
  set upper [expr {$core_lly + [mre_snap_down [expr {[dict get $outline core_ury] - $::mre_tier_height - $core_lly}] $::mre_row_height]}]
  set lower [expr {$core_lly + [mre_snap_down [expr {$upper - $::mre_tier_height - $core_lly}] $::mre_row_height]}]
  return [list $upper $lower]
}
