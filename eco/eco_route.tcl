# Detailed routing of the nets without a wire, every other wire held as special wiring
#
# The router rips up and reroutes routed nets near the ones it routes, FIXED and dont_touch
# wires included, and with the old wires kept run P6's ECO route reached 44 GB. A net
# that is special is never touched, so the block goes out as DEF, every net with a wire comes
# back as a special net with the same shapes, and a scratch session routes the rest from their
# global routes. Only their new wires are copied into the database.

source flow/setup.tcl
set input $::env(ECO_ROUTE_INPUT)
set output $::env(ECO_ROUTE_OUTPUT)
set work $::env(ECO_ROUTE_WORK)
file mkdir $work

read_db $input
set block [ord::get_db_block]

# nets to route
set to_route {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend to_route [$net getName]
}
if {![llength $to_route]} {
  puts "eco route: every net has its wire, the database is passed on as it is"
  write_db $output
  exit
}

# The DEF, its held copy and the guides of the nets to route go to the work folder, and the
# scratch session routes them. Run again when a held net's pin stops the router.
proc route_held {} {
  global block work to_route platform macro_masters
  set file [open $work/guides.txt w]
  foreach name $to_route {
    set net [$block findNet $name]
    set guides [$net getGuides]
    if {![llength $guides]} {
      error "eco route: $name has neither a wire nor a global route"
    }
    foreach guide $guides {
      set box [$guide getBox]
      puts $file [list $name [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
  }
  close $file

  write_def $work/block.def
  set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    lappend lefs $platform/lef/$macro.lef
  }
  exec python3 scripts/def_hold.py --lef [lindex $lefs 0] $work/block.def $work/held.def >@ stdout 2>@ stderr
  exec klayout -b -r scripts/def_hold_check.py -rd source=$work/block.def -rd held=$work/held.def \
    -rd lefs=$lefs |& grep -v "No mapping for purpose" >@ stdout

  file delete -force $work/routed.odb $work/route_drc.rpt
  set command "/usr/bin/time -f 'elapsed %e s, peak %M KB' openroad -no_init -no_splash -exit\
    -threads $::env(THREADS) eco/eco_route_held.tcl 2>&1 | tee $work/route.log"
  return [catch {exec bash -o pipefail -c $command >@ stdout}]
}

# held nets whose pins have no access point
# The router can stop on a held net's pin (DRT-1231), as it did on ECO 1's window route.
# That net's wire goes as well, and the route is run again.
set attempts 0
while {[route_held]} {
  set file [open $work/route.log]
  set log [read $file]
  close $file
  set rerouted 0
  foreach {- pin} [regexp -all -inline {ERROR DRT-1231\] Pin (\S+) does not have access point} $log] {
    regexp {^(.+)/([^/]+)$} $pin -> inst_name pin_name
    set inst [$block findInst $inst_name]
    set net [expr {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL" ? "NULL" : [[$inst findITerm $pin_name] getNet]}]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      puts "eco route: DRT-1231 on $pin of held net [$net getName], routed again"
      odb::dbWire_destroy [$net getWire]
      lappend to_route [$net getName]
      incr rerouted
    }
  }
  if {!$rerouted || [incr attempts] > 2} {
    error "eco route: the scratch route failed, see $work/route.log"
  }
}

# new wires
# The copied wire is read back and compared with the scratch session's, which also finds a
# via that the scratch block has and this one lacks.
proc wire_text {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set text {}
  for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    if {$op == $odb::dbWireDecoder_POINT} {
      lappend text [$decoder getPoint]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lappend text [$decoder getPoint_ext]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend text [[$decoder getTechVia] getName]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lappend text [[$decoder getVia] getName]
    } elseif {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION} {
      lappend text [[$decoder getLayer] getName]
    } else {
      lappend text $op
    }
  }
  return $text
}

set scratch_db [odb::dbDatabase_create]
odb::read_db $scratch_db $work/routed.odb
set scratch_block [[$scratch_db getChip] getBlock]
foreach via [$scratch_block getVias] {
  if {[$block findVia [$via getName]] eq "NULL"} {
    odb::dbVia_copy $block $via
  }
}
set open_nets {}
foreach name $to_route {
  set source [$scratch_block findNet $name]
  if {$source eq "NULL" || [$source isSpecial] || [$source getWire] eq "NULL"} {
    lappend open_nets $name
    continue
  }
  set net [$block findNet $name]
  set wire [odb::dbWire_create $net]
  $wire append [$source getWire]
  if {[wire_text $wire] ne [wire_text [$source getWire]]} {
    error "eco route: the wire of $name differs from the scratch route's after the copy"
  }
}
odb::dbDatabase_destroy $scratch_db
if {[llength $open_nets]} {
  error "eco route: [llength $open_nets] nets have no wire after the scratch route, such as [lrange $open_nets 0 4]"
}

set file [open $work/route_drc.rpt]
set violations [llength [regexp -all -inline {violation type} [read $file]]]
close $file
set file [open $work/route.log]
regexp {elapsed ([0-9.]+) s, peak ([0-9]+) KB} [read $file] -> seconds peak
close $file
puts [format "eco route: %d nets routed with every other wire held, %d router violations, %.0f s, peak %.1f GB" \
  [llength $to_route] $violations $seconds [expr {$peak / 1048576.0}]]
write_db $output
