# Holds a placed cla database and the flow's settings to the floorplan and scan targets.
# openroad -exit scripts/check_floorplan.tcl, with ODB (default build/flow/3_place.odb) and BUILD

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/3_place.odb"}]
set failures 0

proc check {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# open boxes overlap: touching edges don't count
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

if {![file exists $odb]} {
  puts "FAIL  no database $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# outline and utilization
set outline [open $build/outline.txt]
set settings [dict create {*}[read $outline]]
close $outline
set start [expr {([dict get $settings cell_area_um2] + [dict get $settings macro_area_um2]) / ($core_width * $core_height)}]
check [expr {[dict get $settings utilization] == 0.46}] "the flow sizes the core at 46% utilization"
check [expr {abs($start - 0.46) <= 0.005}] [format "starting utilization %.2f%% (46%% +- 0.5)" [expr {100 * $start}]]
check [expr {abs($core_width / $core_height - 1.5) <= 0.01}] [format "core %.2f x %.2f um, aspect %.3f (3:2, west to east the long side)" \
  $core_width $core_height [expr {$core_width / $core_height}]]

set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
puts [format "info  placed utilization %.2f%% (%.0f um2 of cells and taps, %.0f um2 of macros)" \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $cell_area $macro_area]

# macros inside the core, apart, with their keep-outs clear of rows and cells
set halo_x 1.08
set halo_y 0.54
set overlaps 0
set outside 0
set intruders 0
set rows_in_halo 0
set dx [ord::microns_to_dbu $halo_x]
set dy [ord::microns_to_dbu $halo_y]
set keepouts {}
foreach inst $macros {
  lassign [corners [$inst getBBox]] x0 y0 x1 y1
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    incr outside
  }
  foreach other $macros {
    if {$other ne $inst && [overlap [corners [$inst getBBox]] [corners [$other getBBox]]]} {
      incr overlaps
    }
  }
  lappend keepouts [list [expr {$x0 - $dx}] [expr {$y0 - $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
}
foreach row [$block getRows] {
  set box [corners [$row getBBox]]
  foreach keepout $keepouts {
    if {[overlap $box $keepout]} {
      incr rows_in_halo
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [corners [$inst getBBox]]
  foreach keepout $keepouts {
    if {[overlap $box $keepout]} {
      incr intruders
    }
  }
}
check [expr {[llength $macros] == 18}] "[llength $macros] macros (18)"
check [expr {$outside == 0 && $overlaps == 0}] "macros inside the core and apart ($outside outside, [expr {$overlaps / 2}] overlapping pairs)"
check [expr {$rows_in_halo == 0}] "no row inside a macro keep-out of $halo_x x $halo_y um ($rows_in_halo found)"
check [expr {$intruders == 0}] "no cell inside a macro keep-out ($intruders found)"

# macro groups, rows and orientation
proc group {pattern} {
  global macros
  set found {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc by_x {insts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 [lsort -integer -decreasing -index 1 $keyed]] {
    lappend sorted [lindex $item 2]
  }
  return $sorted
}

set channel_low 7.5
set channel_high 8.5
set order {}
foreach {pattern count} {*u_class_low_ram* 4 *u_class_high_ram* 4 *u_tag_ram* 4 *u_state_ram* 4} {
  set insts [by_x [group $pattern]]
  check [expr {[llength $insts] == $count}] "$pattern: [llength $insts] macros ($count)"
  lappend order [list $pattern [[[lindex $insts 0] getBBox] xMin]]

  # columns west to east alternate MY and R0, and each MY column faces an R0 one across the channel
  set columns {}
  foreach inst $insts {
    dict lappend columns [[$inst getBBox] xMin] $inst
  }
  set previous ""
  set alternating 1
  set facing 1
  set top 1
  set index 0
  dict for {x column} $columns {
    set wanted [expr {$index % 2 == 0 ? "MY" : "R0"}]
    foreach inst $column {
      if {[$inst getOrient] ne $wanted} {
        set alternating 0
      }
    }
    if {$index % 2 == 1} {
      set gap [um [expr {$x - [[[lindex $previous 0] getBBox] xMax]}]]
      if {$gap < $channel_low || $gap > $channel_high} {
        set facing 0
      }
    }
    set highest 0
    foreach inst $column {
      set highest [expr {max($highest, [[$inst getBBox] yMax])}]
    }
    if {[um [expr {[$core yMax] - $highest}]] > 0.1} {
      set top 0
    }
    set previous $column
    incr index
  }
  check $alternating "$pattern: mirrored pairs, MY west of R0"
  check $facing "$pattern: pin edges face a channel of $channel_low to $channel_high um"
  check $top "$pattern: on the north edge"
}
set tag_columns {}
foreach inst [group *u_tag_ram*] {
  dict lappend tag_columns [[$inst getBBox] xMin] $inst
}
check [expr {[dict size $tag_columns] == 2 && [llength [lindex [dict values $tag_columns] 0]] == 2}] "tags two stacked per column"
set sorted_groups [lmap item [lsort -integer -index 1 $order] {lindex $item 0}]
check [expr {$sorted_groups eq {*u_class_low_ram* *u_class_high_ram* *u_tag_ram* *u_state_ram*}}] \
  "north row west to east: class low, class high, tags, packing state"

set buffers [group *u_buffer_ram*]
set buffer_ok [expr {[llength $buffers] == 2}]
foreach inst $buffers {
  set box [$inst getBBox]
  if {[$inst getOrient] ne "MY" || [um [expr {[$core xMax] - [$box xMax]}]] > 30} {
    set buffer_ok 0
  }
}
if {$buffer_ok} {
  lassign $buffers first second
  set gap [um [expr {max([[$second getBBox] yMin] - [[$first getBBox] yMax], [[$first getBBox] yMin] - [[$second getBBox] yMax])}]]
  set buffer_ok [expr {[[$first getBBox] xMin] == [[$second getBBox] xMin] && $gap >= 0 && $gap <= 2.0}]
}
check $buffer_ok "repack buffer: two macros stacked within 30 um of the east edge, at most 2 um apart, pins facing east (MY)"

# pins by edge
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]]
}

proc edge_of {name} {
  set die [[ord::get_db_block] getDieArea]
  lassign [pin_box $name] x0 y0 x1 y1
  if {$x0 == [$die xMin]} { return west }
  if {$x1 == [$die xMax]} { return east }
  if {$y0 == [$die yMin]} { return south }
  if {$y1 == [$die yMax]} { return north }
  return inside
}

set wrong_side {}
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set edge [edge_of $name]
  switch -glob $name {
    cmp_* - dcp_* { set wanted west }
    mem_* { set wanted east }
    default { set wanted south }
  }
  if {$edge ne $wanted} {
    lappend wrong_side "$name ($edge)"
  }
  set layer [lindex [pin_box $name] 4]
  if {[scan $layer M%d number] != 1 || $number > 7} {
    lappend high_pins $name
  }
}
check [expr {[llength $wrong_side] == 0}] "pin sides: cmp/dcp west, mem east, AXI, clock, reset and test south ([llength $wrong_side] wrong[expr {[llength $wrong_side] ? ": [lrange $wrong_side 0 4]" : ""}])"
check [expr {[llength $high_pins] == 0}] "signal pins on M7 or below ([llength $high_pins] above)"
lassign [pin_box clk] x0 y0 x1 y1
set clk_offset [um [expr {($x0 + $x1) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
check [expr {abs($clk_offset) <= 1.0}] [format "clk in the middle of the south edge (%.2f um off)" $clk_offset]

# Line buses: bit b of granule g at position 8b + g, the two buses alternating, and
# every control pin north of them.
proc line_order_ok {first second controls} {
  set previous -1
  set highest 0
  for {set position 0} {$position < 512} {incr position} {
    set index [expr {64 * ($position % 8) + $position / 8}]
    foreach bus [list $first $second] {
      lassign [pin_box "$bus\[$index\]"] x0 y0 x1 y1
      if {$y0 <= $previous} {
        return 0
      }
      set previous $y0
    }
  }
  foreach pattern $controls {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lassign [pin_box [$bterm getName]] x0 y0
        if {$y0 <= $previous} {
          return 0
        }
      }
    }
  }
  return 1
}
check [line_order_ok cmp_line dcp_line {cmp_valid cmp_ready cmp_write cmp_addr* cmp_class* cmp_tag* dcp_valid dcp_ready dcp_class* dcp_tag*}] \
  "west: cmp_line and dcp_line interleaved bit within granule, control at the north end"
check [line_order_ok mem_req_data mem_rsp_data {mem_req_valid mem_req_ready mem_req_write mem_req_addr* mem_req_id* mem_req_mask* mem_rsp_valid mem_rsp_ready mem_rsp_id*}] \
  "east: mem_req_data and mem_rsp_data interleaved bit within granule, control at the north end"

# supply pins on the M9 mesh
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  check [expr {[llength $layers] > 0 && [lsort -unique $layers] eq "M9"}] "$supply pins on M9"
}

# routing layers in the flow's settings
set setup [open flow/setup.tcl]
set text [read $setup]
close $setup
check [regexp {set signal_layers \{M[12] M7\}} $text] "the flow routes signals on M1 to M7"

# scan chains, traced from each scan_in through buffers to its scan_out
# Leaves come tagged: {port BTERM} or {pin ITERM}.
proc leaves {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUFx* [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } else {
        lappend found [list pin $iterm]
      }
    }
  }
  return $found
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return clk
    }
    set cell [$driver getInst]
    if {[string match *u_axi_clock_buffer* [$cell getName]]} {
      return axi
    }
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      return unknown
    }
    set net [$input getNet]
  }
}

set scan_flops 0
set plain_flops {}
set enable_net [[$block findBTerm scan_en] getNet]
set enabled {}
foreach leaf [leaves $enable_net] {
  lassign $leaf kind iterm
  if {$kind eq "pin" && [[$iterm getMTerm] getName] eq "SE"} {
    dict set enabled [[$iterm getInst] getName] 1
  }
}
set unenabled 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    incr scan_flops
    if {![dict exists $enabled [$inst getName]]} {
      incr unenabled
    }
  } elseif {[string match DFF* $name]} {
    lappend plain_flops [$inst getName]
  }
}
set unexplained [lsearch -all -inline -not -regexp $plain_flops {reset_sync|u_clock_divider}]
check [expr {[llength $unexplained] == 0}] "every flop is a scan flop but the reset synchronizers and the divider ([llength $unexplained] others)"
check [expr {$unenabled == 0}] "every scan flop has its SE on scan_en ($unenabled not)"

set chained {}
set lengths {}
set broken {}
set bad_ends {}
set missing_lockups 0
for {set c 0} {$c < 16} {incr c} {
  set net [[$block findBTerm "scan_in\[$c\]"] getNet]
  set length 0
  set root ""
  set last ""
  set ended 0
  while {!$ended} {
    set next {}
    foreach tagged [leaves $net] {
      lassign $tagged kind leaf
      if {$kind eq "port"} {
        if {[$leaf getName] eq "scan_out\[$c\]"} {
          set ended 1
        }
      } elseif {[[$leaf getMTerm] getName] eq "SI" || ([[$leaf getMTerm] getName] eq "D" && [string match DLL* [[[$leaf getInst] getMaster] getName]])} {
        lappend next $leaf
      }
    }
    if {$ended} break
    if {[llength $next] != 1} {
      lappend broken "chain $c after $length flops"
      break
    }
    set inst [[lindex $next 0] getInst]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      set root lockup
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {[dict exists $chained [$inst getName]]} {
      lappend broken "chain $c loops at [$inst getName]"
      break
    }
    set this_root [clock_root $inst]
    if {$root ne "" && $root ne "lockup" && $root ne $this_root} {
      incr missing_lockups
    }
    set root $this_root
    dict set chained [$inst getName] $c
    set last [$inst getName]
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  lappend lengths $length
  if {[string match *reset_sync* $last]} {
    lappend bad_ends $c
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
check [expr {[llength $broken] == 0}] "16 chains from scan_in to scan_out ([llength $broken] broken[expr {[llength $broken] ? ": [lindex $broken 0]" : ""}])"
check [expr {[dict size $chained] == $scan_flops}] "every scan flop on a chain ([dict size $chained] of $scan_flops)"
check [expr {$longest - $shortest <= 1}] "chains balanced ($shortest to $longest flops)"
check [expr {$missing_lockups == 0}] "a lockup latch wherever a chain changes clock tree ($missing_lockups missing)"
check [expr {[llength $bad_ends] == 0}] "no chain ends on a synchronizer ([llength $bad_ends] do)"

if {$failures} {
  puts "FLOORPLAN CHECK FAIL: $failures failed"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
