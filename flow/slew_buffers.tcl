# Buffers for slew on the extracted wires, sourced by flow/route_eco.tcl in func mode after
# repair_design: buffer_slew_nets REPORT LIMIT buffers every net with a pin above LIMIT ps at
# the slow corner, and returns how many buffers it placed.
#
# Slew that repair_design leaves on the extracted wires. Its buffering follows its own
# estimate of each wire, so a routed wire that is slower than that estimate stays as it was:
# run P10's second round read two loads of net17033 at -0.006 of the limit and left them, and
# sign-off read 321.9 ps against 320 there. The net's driver, a placement buffer at x 327 um,
# drives loads at x 212 to 246 um. Every net with a load pin within 5% of the limit on the
# extracted wires gets a buffer midway between its driver and its far loads, which it then
# drives; legalization and the held route below place and route it like the repair's own.
proc slew_pins {limit report} {
  # pins whose max slew at the slow corner is above limit (ps), from the timer's own check
  set_max_transition $limit [current_design]
  report_check_types -max_slew -violators -corner slow -max_count 500 -no_line_splits > $report
  # back to the library's limit, the specification's 320 ps
  set_max_transition 320 [current_design]
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set pins {}
  foreach line $lines {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)$} $line -> pin pin_limit slew]} {
      lappend pins [list $pin $slew]
    } elseif {![regexp {^(|max slew|Pin\s+Limit\s+Slew\s+Slack|-+)\s*$} $line]} {
      error "eco: unparsed line in $report: $line"
    }
  }
  return $pins
}
proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
proc buffer_slew_nets {slew_report limit} {
  set near_pins [slew_pins $limit $slew_report]
  # the nets of those pins
  set slew_nets {}
  foreach entry $near_pins {
    set name [lindex $entry 0]
    if {[string first / $name] < 0} {
      if {![llength [get_ports -quiet $name]]} {
        error "eco: pin $name of $slew_report not found"
      }
      puts "eco func: slew on port $name left (a port's net)"
      continue
    }
    set object [get_pins -quiet $name]
    if {![llength $object]} {
      error "eco: pin $name of $slew_report not found"
    }
    set net [get_nets -of_objects $object]
    dict set slew_nets [get_full_name $net] $net
  }
  puts "eco func: [llength $near_pins] pins above $limit ps of slew at SS on [dict size $slew_nets] nets"
  set slew_buffers 0
  dict for {name net} $slew_nets {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] in {CLOCK POWER GROUND} || [llength [$db_net getBTerms]]} {
      puts "eco func: slew on net $name left (clock, supply or port net)"
      continue
    }
    set driver ""
    set loads {}
    set sta_pin {}
    foreach pin [get_pins -of_objects $net] {
      set iterm [sta::sta_to_db_pin $pin]
      dict set sta_pin $iterm $pin
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || ![llength $loads]} {
      puts "eco func: slew on net $name left (no driver or no loads)"
      continue
    }
    lassign [iterm_xy $driver] driver_x driver_y
    set farthest 0
    set distances {}
    foreach iterm $loads {
      lassign [iterm_xy $iterm] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      dict set distances $iterm $distance
      set farthest [expr {max($farthest, $distance)}]
    }
    # the far loads: beyond half the farthest load's distance, and at least 20 um away
    set far {}
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      if {[dict get $distances $iterm] > max(20, $farthest / 2)} {
        lassign [iterm_xy $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend far [dict get $sta_pin $iterm]
      }
    }
    if {![llength $far]} {
      puts "eco func: slew on net $name left (no load beyond 20 um of its driver)"
      continue
    }
    set x [expr {($driver_x + $sum_x / [llength $far]) / 2}]
    set y [expr {($driver_y + $sum_y / [llength $far]) / 2}]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net $net -load_pins $far \
      -location [list $x $y] -buffer_name slew_buffer -net_name slew_net
    incr slew_buffers
    puts [format "eco func: net %s: buffer at (%.1f, %.1f) um for %d of %d loads, the farthest %.1f um from the driver" \
      $name $x $y [llength $far] [llength $loads] $farthest]
  }
  puts "eco func: $slew_buffers slew buffers"
  return $slew_buffers
}
