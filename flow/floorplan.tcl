# Core outline from the synthesized netlist at the starting utilization

source flow/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_verilog $build/synth.v
link_design cla
read_sdc constraints/cla_func.sdc

# cell and macro area
# Flops are counted at the area of their scan twin, since the scan stage swaps them
# right after the floorplan.
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} $name -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# 3:2 outline, west to east the long side, on a 0.54 um grid (two rows, ten sites)
set utilization 0.46
set grid 0.54
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {round(sqrt($core_area / 1.5) / $grid) * $grid}]
set core_width [expr {round(1.5 * sqrt($core_area / 1.5) / $grid) * $grid}]
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set report [open $build/outline.txt w]
puts $report [format "cell_area_um2 %.1f\nmacro_area_um2 %.1f\ncore_width_um %.2f\ncore_height_um %.2f\nutilization %.4f" \
  $cell_area $macro_area $core_width $core_height $utilization]
close $report

save_stage $build/2_1_outline.odb
