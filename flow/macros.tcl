# SRAM placement: the metadata row along the north edge, the repack buffer near the east edge

source flow/setup.tcl
load_stage $build/2_2_pins.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Instances of a group in name order, which is way order or bit-half order.
proc macro_group {pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "macros: $pattern matches [llength $found] macros, expected $count"
  }
  return [lsort -dictionary $found]
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# place_macro puts the pins on the M4 tracks, which moves the origin onto a 0.048 um grid;
# rounding down first keeps the north row inside the core.
proc place_at {name x y orientation} {
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set core [[ord::get_db_block] getCoreArea]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macros: $name lies outside the core"
  }
}

set class_low [macro_group *u_class_low_ram* 4]
set class_high [macro_group *u_class_high_ram* 4]
set tags [macro_group *u_tag_ram* 4]
set states [macro_group *u_state_ram* 4]
set buffers [macro_group *u_buffer_ram* 2]

# The fakeram pins are all on the west edge. A mirrored pair puts an MY macro west of an
# R0 one, so both pin edges face the channel between them, where the group's way select sits.
set channel 8.0
lassign [macro_size [lindex $class_low 0]] wide_width row_height
lassign [macro_size [lindex $tags 0]] tag_width tag_height
set pair_width [expr {2 * $wide_width + $channel}]
set tag_pair_width [expr {2 * $tag_width + $channel}]
set row_width [expr {6 * $pair_width + $tag_pair_width}]
set row_bottom [expr {$core_top - $row_height}]

# north row, centred, west to east: class low, class high, tags, packing state
set x [expr {$core_left + ($core_right - $core_left - $row_width) / 2}]
foreach group [list $class_low $class_high] {
  foreach {west east} $group {
    place_at $west $x $row_bottom MY
    place_at $east [expr {$x + $wide_width + $channel}] $row_bottom R0
    set x [expr {$x + $pair_width}]
  }
}

# Stacked macros keep a gap of four rows: where two abutted (run P4), the detailed router
# left M4 spacing violations between the upper macro's obstruction and read_data[0] of the
# one below, and ran all its iterations on them.
set stack_gap 1.08

# tags: ways 0 and 1 stacked in the west column, 2 and 3 in the east one
lassign $tags way0 way1 way2 way3
set lower_tag_y [expr {$core_top - 2 * $tag_height - $stack_gap}]
place_at $way0 $x [expr {$core_top - $tag_height}] MY
place_at $way1 $x $lower_tag_y MY
set x [expr {$x + $tag_width + $channel}]
place_at $way2 $x [expr {$core_top - $tag_height}] R0
place_at $way3 $x $lower_tag_y R0
set x [expr {$x + $tag_width}]

foreach {west east} $states {
  place_at $west $x $row_bottom MY
  place_at $east [expr {$x + $wide_width + $channel}] $row_bottom R0
  set x [expr {$x + $pair_width}]
}

# Repack buffer: both halves stacked beside the east edge with pins facing east, leaving
# a channel for the memory port, and centred in the height under the north row.
set east_channel 20.0
lassign [macro_size [lindex $buffers 0]] buffer_width buffer_height
set buffer_x [expr {$core_right - $east_channel - $buffer_width}]
set buffer_y [expr {$core_bottom + ($row_bottom - $core_bottom - 2 * $buffer_height - $stack_gap) / 2}]
place_at [lindex $buffers 0] $buffer_x $buffer_y MY
place_at [lindex $buffers 1] $buffer_x [expr {$buffer_y + $buffer_height + $stack_gap}] MY

puts [format "macros: north row %.2f um wide in a %.2f um core, channels %.1f um, buffer %.1f um from the east edge" \
  $row_width [expr {$core_right - $core_left}] $channel $east_channel]

# Rows stop a keep-out short of every macro, and taps go in every row.
set halo_x 1.08
set halo_y 0.54
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y

save_stage $build/2_3_macros.odb
