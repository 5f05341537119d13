# Scratch session of eco/eco_route.tcl: the held DEF, routed from the guides of its regular nets

source flow/setup.tcl
set work $::env(ECO_ROUTE_WORK)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $work/held.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# guides of the routed database
set file [open $work/guides.txt]
set count 0
while {[gets $file line] >= 0} {
  lassign $line name layer via_layer x0 y0 x1 y1 congested jumper on_term
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "eco route: $name is not a regular net of the held DEF"
  }
  set box [odb::Rect]
  $box init $x0 $y0 $x1 $y1
  set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $box $congested]
  $guide setIsJumper $jumper
  $guide setIsConnectedToTerm $on_term
  incr count
}
close $file
puts "eco route: $count guides read"

set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers 1]
# Violations against held wires last through every iteration, and eco/eco_route.tcl releases
# those nets after the route. So the route stops before the stubborn-tile iterations: on ECO 1
# the first of them took 7 minutes and 16.6 GB for half its tiles, the one before it 25 s.
# The closing round of eco/eco_route.tcl (ECO_ROUTE_FULL=1) runs the router's whole schedule,
# stubborn-tile iterations included, to clear what the short schedule left.
if {[info exists ::env(ECO_ROUTE_FULL)] && $::env(ECO_ROUTE_FULL)} {
  detailed_route -output_drc $work/route_drc.rpt -drc_report_iter_step 5 -verbose 1
} else {
  detailed_route -output_drc $work/route_drc.rpt -drc_report_iter_step 5 -droute_end_iter 6 -verbose 1
}

write_db $work/routed.odb
