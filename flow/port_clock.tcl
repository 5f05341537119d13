# Clock arrivals at the port registers, and local drivers of late ones moved up the tree

# Registers reached from the cmp, dcp and mem ports through logic alone, forward from the
# inputs and backward from the outputs, with their clock pins
proc port_registers {} {
  set register_clock_pin {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    dict set register_clock_pin [string map {[ \\[ ] \\]} [get_full_name $cell]] $pin
  }

  set block [ord::get_db_block]
  set found {}
  set seen {}
  set queue {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^(cmp|dcp|mem)_} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    lappend queue [list [$bterm getNet] [$bterm getIoType]]
  }
  while {[llength $queue]} {
    lassign [lindex $queue end] net direction
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      if {[dict exists $register_clock_pin $name]} {
        dict set found $name [dict get $register_clock_pin $name]
        continue
      }
      if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || [$next isSpecial]} continue
        if {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend queue [list $next $direction]
        }
      }
    }
  }
  return $found
}

# Latest arrival at each port register, and their mean
proc port_arrivals {port_pins {label cts}} {
  set arrivals {}
  dict for {name pin} $port_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival > -1e6} {
      dict set arrivals $name $arrival
    }
  }
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
  set late 0
  set early 0
  foreach value $values {
    if {$value > $mean + 20} {
      incr late
    } elseif {$value < $mean - 20} {
      incr early
    }
  }
  puts [format "%s: %d port registers, mean %.1f ps, %.1f to %.1f ps, %d more than 20 ps late, %d more than 20 ps early" \
    $label [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $late $early]
  return [list $mean $arrivals]
}

# Each local driver (gate clone or local buffer) with a port register more than limit ps
# after the mean goes one stage up, onto the net that feeds its leaf buffer. A leaf buffer
# left without a load goes. Returns the nets that changed.
proc raise_port_drivers {port_pins mean arrivals limit {label cts}} {
  set block [ord::get_db_block]
  set raised {}
  set changed {}
  dict for {name arrival} $arrivals {
    if {$arrival <= $mean + $limit} continue
    set clock_net [[[$block findInst $name] findITerm CLK] getNet]
    set local ""
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set local [$iterm getInst]
      }
    }
    if {$local eq "" || [dict exists $raised [$local getName]]} continue
    set local_input [$local findITerm [expr {[string match ICG* [[$local getMaster] getName]] ? "CLK" : "A"}]]
    set leaf_net [$local_input getNet]
    set leaf ""
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf [$iterm getInst]
      }
    }
    if {$leaf eq "" || ![regexp {^(clkbuf_leaf_|clk_even_buffer_)} [$leaf getName]]} continue
    set upper_net [[$leaf findITerm A] getNet]
    $local_input disconnect
    $local_input connect $upper_net
    dict set raised [$local getName] 1
    dict set changed [$upper_net getName] 1
    dict set changed [$leaf_net getName] 1
  }

  set removed 0
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getITerms]] > 1} continue
    set leaf [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $net
    dict unset changed $name
    incr removed
  }
  puts "$label: [dict size $raised] local drivers of late port registers moved one stage up, $removed leaf buffers removed"
  return [dict keys $changed]
}

# Each local driver with a port register more than limit ps before the mean gets a buffer of
# the local drivers' cell between it and all its loads. Returns the nets that changed.
proc delay_port_drivers {port_pins mean arrivals limit {label cts}} {
  set block [ord::get_db_block]
  set delayed {}
  dict for {name arrival} $arrivals {
    if {$arrival >= $mean - $limit} continue
    set clock_net [[[$block findInst $name] findITerm CLK] getNet]
    set net_name [$clock_net getName]
    if {[dict exists $delayed $net_name]} continue
    set index [dict size $delayed]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets [string map {[ \\[ ] \\]} $net_name]] \
      -buffer_name port_delay_buffer_$index -net_name port_delay_net_$index
    dict set delayed $net_name 1
  }
  puts "$label: [dict size $delayed] local drivers of early port registers delayed by a buffer"
  return [dict keys $delayed]
}
