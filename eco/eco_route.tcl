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
# scratch session routes them, once for each round.
proc route_held {{full 0}} {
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
  # Nets with a non-default rule (the clock trunks) keep its spacing on the clock layers.
  set tech [ord::get_db_tech]
  set low [[$tech findLayer M4] getRoutingLevel]
  set high [[$tech findLayer [lindex $::signal_layers 1]] getRoutingLevel]
  set rule_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $low && [$layer getRoutingLevel] <= $high} {
      lappend rule_layers [$layer getName]
    }
  }
  exec python3 scripts/def_hold.py --lef [lindex $lefs 0] --rule-layers [join $rule_layers ,] \
    $work/block.def $work/held.def >@ stdout 2>@ stderr
  set failed [catch {exec klayout -b -r scripts/def_hold_check.py -rd source=$work/block.def -rd held=$work/held.def \
    -rd lefs=$lefs 2>@1} log]
  set file [open $work/hold_check.log w]
  puts $file $log
  close $file
  foreach line [split $log \n] {
    if {[string match "def_hold_check:*" $line]} {
      puts $line
    }
  }
  if {$failed} {
    hold_check_joins $log
  }

  file delete -force $work/routed.odb $work/route_drc.rpt
  set command "ECO_ROUTE_FULL=$full /usr/bin/time -f 'elapsed %e s, peak %M KB' openroad -no_init -no_splash -exit\
    -threads $::env(THREADS) eco/eco_route_held.tcl 2>&1 | tee $work/route.log"
  return [catch {exec bash -o pipefail -c $command >@ stdout}]
}

# klayout's DEF reader joins a path whose first or last segment is shorter than its width,
# and the joined path differs from the DEF's own rectangles by slivers of a few nanometres
# (11 on M2 in run P8b, each on the track of such a path). A difference passes only when it
# lies on the track of a path that the reader reported joining, on the same layer and within
# 2 um of its first point.
proc hold_check_joins {log} {
  set joins {}
  foreach {- layer x y} [regexp -all -inline {Joining path[^\n]*?\(layer (\S+) \([0-9/]+\), first point (-?[0-9]+),(-?[0-9]+)\)} $log] {
    lappend joins [list $layer $x $y]
  }
  set layer ""
  set unexplained 0
  set explained 0
  foreach line [split $log \n] {
    if {[regexp {^def_hold_check: (\S+) \([0-9/]+\): .* (\d+) differ} $line -> layer count]} {
      continue
    }
    if {[regexp {^def_hold_check: more differences} $line]} {
      incr unexplained
      continue
    }
    if {![regexp {^def_hold_check:   \((.*)\)} $line -> points]} continue
    set xs {}
    set ys {}
    foreach point [split [lindex [split $points " "] 0] ";"] {
      lassign [split $point ","] x y
      lappend xs $x
      lappend ys $y
    }
    set x_min [tcl::mathfunc::min {*}$xs]
    set x_max [tcl::mathfunc::max {*}$xs]
    set y_min [tcl::mathfunc::min {*}$ys]
    set y_max [tcl::mathfunc::max {*}$ys]
    set matched 0
    foreach join $joins {
      lassign $join join_layer join_x join_y
      if {$join_layer ne $layer} continue
      set on_row [expr {$join_y >= $y_min && $join_y <= $y_max && abs(($x_min + $x_max) / 2 - $join_x) <= 2000}]
      set on_column [expr {$join_x >= $x_min && $join_x <= $x_max && abs(($y_min + $y_max) / 2 - $join_y) <= 2000}]
      if {$on_row || $on_column} {
        set matched 1
        break
      }
    }
    if {$matched} {
      incr explained
    } else {
      incr unexplained
      puts "eco route: held copy differs at $layer ($points), on no path that the reader joined"
    }
  }
  if {$unexplained || !$explained} {
    error "eco route: the held DEF differs from its source"
  }
  puts "eco route: the held DEF differs from its source only by $explained slivers on paths that klayout joined"
}

proc round_figures {} {
  global work
  set file [open $work/route.log]
  set log [read $file]
  close $file
  set violations [lindex [regexp -all -inline {Number of violations = ([0-9]+)} $log] end]
  regexp {elapsed ([0-9.]+) s, peak ([0-9]+) KB} $log -> seconds peak
  return [format "%s router violations, %.0f s, peak %.1f GB" $violations $seconds [expr {$peak / 1048576.0}]]
}

# held nets in the way
# A held wire can block a pin of a net to route, and the router then either stops on the pin
# (DRT-1231, as on ECO 1's window route) or keeps shorts against the held wire through every
# iteration (72 on ECO 1, 56 of them M2 shorts). The held nets that the message or the
# violations name lose their wires and join the route, at most four times: on ECO 1 of run
# P11 two rounds of release left 2 shorts, each against a held net not yet released.
proc held_nets {names} {
  global block
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" && [llength [$net getGuides]]} {
      lappend nets $net
    }
  }
  return [lsort -unique $nets]
}

# held nets near a violation
# A violation that names no held net (a net of the route against a macro or another net of the
# route) survives the short schedule of every round: on this flow's base, from the detailed route
# of runs P8 and P9, one M2 spacing violation between a macro pin's net and the macro was left
# after four rounds. The held nets whose global route crosses the gcell of such a violation or
# passes within one micron of it, on its layer or the layers next to it, lose their wires too, so
# that the router has room beside the pin.
proc near_held_nets {report} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  set margin $dbu
  set boxes {}
  set file [open $report]
  foreach {- x0 y0 x1 y1 layer} [regexp -all -inline \
    {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} [read $file]] {
    set level [[$tech findLayer $layer] getRoutingLevel]
    lappend boxes [list [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
      [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}] [expr {$level - 1}] [expr {$level + 1}]]
  }
  close $file
  if {![llength $boxes]} {
    error "eco route: violations are left, but $report gives no box of one"
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set near 0
    foreach guide [$net getGuides] {
      set g [$guide getBox]
      set level [[$guide getLayer] getRoutingLevel]
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1 low high
        if {$level >= $low && $level <= $high && [$g xMin] <= $bx1 && [$g xMax] >= $bx0 && [$g yMin] <= $by1 && [$g yMax] >= $by0} {
          set near 1
          break
        }
      }
      if {$near} break
    }
    if {$near} {
      lappend nets $net
    }
  }
  return $nets
}

set rounds 0
set max_releases 4
set full 0
while 1 {
  set failed [route_held $full]
  set names {}
  if {$failed} {
    set file [open $work/route.log]
    foreach {- pin} [regexp -all -inline {ERROR DRT-1231\] Pin (\S+) does not have access point} [read $file]] {
      regexp {^(.+)/([^/]+)$} $pin -> inst_name pin_name
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL" && [[$inst findITerm $pin_name] getNet] ne "NULL"} {
        lappend names [[[$inst findITerm $pin_name] getNet] getName]
      }
    }
    close $file
  } else {
    set file [open $work/route_drc.rpt]
    foreach {- name} [regexp -all -inline {net:(\S+)} [read $file]] {
      lappend names $name
    }
    close $file
  }
  set released [held_nets $names]
  if {$failed && (![llength $released] || $rounds >= $max_releases)} {
    error "eco route: the scratch route failed, see $work/route.log"
  }
  # Violations left that name no held net: one closing round, with the held nets near them
  # released and the router's whole schedule.
  set closing 0
  if {!$failed && ![llength $released] && [llength $names] && !$full} {
    set released [near_held_nets $work/route_drc.rpt]
    set closing 1
  }
  if {!$closing && (![llength $released] || $rounds >= $max_releases)} {
    break
  }
  incr rounds
  set clocks [llength [lmap net $released {expr {[$net getSigType] eq "CLOCK" ? 1 : [continue]}}]]
  if {$closing} {
    set full 1
    puts "eco route: round $rounds of [llength $to_route] nets: [round_figures], none against a held net;\
      closing round with the router's whole schedule and [llength $released] held nets near the violations\
      ($clocks clock nets) routed again, such as [lrange [lmap net $released {$net getName}] 0 4]"
  } else {
    puts "eco route: round $rounds of [llength $to_route] nets: [round_figures]; [llength $released] held nets in the way\
      ($clocks clock nets) are routed again, such as [lrange [lmap net $released {$net getName}] 0 4]"
  }
  foreach net $released {
    odb::dbWire_destroy [$net getWire]
    lappend to_route [$net getName]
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
puts "eco route: [llength $to_route] nets routed in [expr {$rounds + 1}] rounds with every other wire held,\
  $violations violations left; last round [round_figures]"
# A violation left stops the stage. Its database goes beside the output, not in its place, so
# that make does not take it for the stage's result. ECO 1 on run P11 went on with two and
# failed sign-off on the two M2 shorts.
if {$violations} {
  write_db [file rootname $output]_violations.odb
  error "eco route: $violations router violations left after [expr {$rounds + 1}] rounds, see $work/route_drc.rpt"
}
write_db $output
