# Scan flops: every DFFHQN becomes its SDFH twin, with the scan enable on scan_en

source flow/setup.tcl
load_stage $build/2_4_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The reset synchronizers and the clock divider keep plain flops: a chain must not end on a
# synchronizer's first stage, and the divider is bypassed in test mode.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
  if {[string match *reset_sync* $name] || [string match *u_clock_divider* $name]} continue

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to SDFH"

check_supplies
save_stage $build/2_floorplan.odb
