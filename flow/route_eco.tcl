# Timing repair on the routed database, as an ECO: one mode a session (ECO_MODE func or
# shift), against the routed wires' extracted parasitics, then the global routes of what
# changed. flow/route_eco_detail.tcl routes every net again from the global routes, once for
# both modes. In run P8 that took back 16 ps of the setup that this repair had estimated
# (+5.2 ps here, -10.7 ps at sign-off), hence the 10 ps setup margin below.
#
# Why: the flow repairs on estimates. In run P5 the sign-off command read setup -3.2 ps
# (2 clock-gate enables), func hold -44.7 ps at FF on 295 endpoints (scan inputs and SI pins),
# and in shift mode removal -31.4 ps at the core reset synchronizer and output hold -10.1 ps
# on the AXI outputs. A session like this one, with the same extraction read for each corner,
# read setup -3.25 ps and hold -44.0 ps on P5's routed database.

set flow_corners {slow fast}
source flow/setup.tcl
set ::clock_tree_built 1
set mode $::env(ECO_MODE)
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)

if {$mode ni {func shift}} {
  error "eco: ECO_MODE is func or shift, not $mode"
}
read_db $input
file mkdir $build/reports
set block [ord::get_db_block]

# Parasitics of the routed wires, one extraction read for both corners, as the views and
# the sign-off command read them. The extraction runs in a session of its own
# (flow/extract.tcl), since it drops the router's patches from every wire of the database
# that it reads, and this database keeps the wires that are not rerouted.
proc extracted_parasitics {} {
  global build flow_corners input
  set spef $build/eco_$::env(ECO_MODE).spef
  file delete -force $spef
  exec env EXTRACT_INPUT=$input EXTRACT_SPEF=$spef openroad -no_init -no_splash -exit -threads $::env(THREADS) \
    flow/extract.tcl > $build/logs/extract_$::env(ECO_MODE)_[file rootname [file tail $input]].log 2>@1
  foreach corner $flow_corners {
    read_spef -corner $corner $spef
  }
}
extracted_parasitics

# The constraints come after the parasitics: the port budgets count from the register
# nearest the mean clock arrival, which the SDC picks when it is read. Read before the
# parasitics, it picked one 38 ps after the slow corner's mean on run P8b's final database,
# and this session read -34.3 ps at mem_rsp_data[135] where sign-off read -1.9; read after
# them, -2.0 ps.
if {$mode eq "func"} {
  # the flow's constraints: func mode with scan_en free, so that SI paths are timed
  read_sdc constraints/cla_func.sdc
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
} else {
  # sign-off's shift mode as it stands
  read_sdc constraints/cla_shift.sdc
}
source $platform/setRC.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* SDF*}]
puts "eco $mode: port budgets from [array names ::clock_arrival::chosen]"
puts "eco $mode: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# port registers near the mean
# The sign-off command wants every register on a cmp, dcp or mem port path clocked within
# 50 ps of their mean arrival. Placement and global-route estimates don't predict the
# routed arrivals (run P8's port registers: 342 to 436 ps at placement and 323 to 450 ps
# at global route, while in run P7 the latest came 52.8 ps after the mean once routed), so
# the extracted wires decide which local drivers go one stage up the tree.
source flow/port_clock.tcl
# A split clock gate with only two loads came 58 ps before the mean in run P14, so early
# registers get a buffer after their local driver.
set port_late 0
set port_early 0
if {$mode eq "func"} {
  set port_pins [port_registers]
  lassign [port_arrivals $port_pins "eco func"] port_mean port_arrival
  dict for {name arrival} $port_arrival {
    if {$arrival > $port_mean + 38} {
      incr port_late
    } elseif {$arrival < $port_mean - 38} {
      incr port_early
    }
  }
}

# The second round (ECO_FIXES set) gives a buffer to every output port that a gate other than
# an inverter drives, as the sign-off electrical check wants (in run P15 the AXI
# output gates drove axi_arready, axi_bvalid and axi_irq), and puts a delay buffer in front
# of each data pin that ECO_FIXES lists.
set port_gates {}
set listed_holds {}
if {$mode eq "func" && [info exists ::env(ECO_FIXES)]} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] && ![regexp {^(BUF|INV)} [$master getName]] && ![$master isSequential]} {
        lappend port_gates [$net getName]
      }
    }
  }
  set file [open $::env(ECO_FIXES)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^hold\s+(\S+)} $line -> pin_name]} {
      lappend listed_holds $pin_name
    }
  }
  close $file
}
puts "eco $mode: [llength $port_gates] output ports driven by a gate, [llength $listed_holds] listed hold endpoints"

# A database that meets timing in this mode with the repair's margins (below) is passed on
# as it is, its wires untouched. In run P8b the repair's own session read the routed result
# as met, where sign-off read setup -1.9 ps and slew 321.9 ps, so a second round judges by
# the margins, not by zero.
set setup_slack [expr {$mode eq "func" ? [sta::worst_slack -max] : inf}]
set hold_slack [sta::worst_slack -min]
set slew_violations [expr {$mode eq "func" ? [sta::max_slew_violation_count] : 0}]
set slew_ratio [expr {$mode eq "func" ? [sta::max_slew_check_slack_limit] : inf}]
puts "eco $mode: $slew_violations slew violations, least slew slack [format %.3f $slew_ratio] of the limit"
if {$setup_slack >= 10 && $hold_slack >= 8 && !$port_late && !$port_early && $slew_ratio >= 0.10
    && ![llength $port_gates] && ![llength $listed_holds]} {
  puts "eco $mode: nothing to repair"
  set file [open $build/reports/eco_${mode}_changes.txt w]
  puts $file "changed_nets 0"
  close $file
  save_stage $output
  exit
}

# What each instance and net is before the repair, to find what it changed.
set before_master {}
set before_location {}
foreach inst [$block getInsts] {
  dict set before_master [$inst getName] [[$inst getMaster] getName]
  dict set before_location [$inst getName] [$inst getLocation]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_pins [$net getName] [net_pins $net]
}

# The same routing layers and adjustments as the global route stage.
set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers 1]
foreach {layer adjustment} {M2 0.50 M3 0.40 M4 0.25 M5 0.15 M6 0.10 M7 0.10} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
if {$port_late} {
  raise_port_drivers $port_pins $port_mean $port_arrival 38 "eco func"
}
if {$port_early} {
  delay_port_drivers $port_pins $port_mean $port_arrival 38 "eco func"
}
if {$port_late || $port_early} {
  port_arrivals $port_pins "eco func, clock nets estimated"
}
foreach net_name $port_gates {
  set index [lsearch $port_gates $net_name]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets [string map {[ \\[ ] \\]} $net_name]] \
    -buffer_name port_output_buffer_$index -net_name port_output_net_$index
}
foreach pin_name $listed_holds {
  set index [lsearch $listed_holds $pin_name]
  set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
  if {[llength $pin] != 1} {
    error "eco $mode: listed hold endpoint $pin_name not found"
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
    -buffer_name listed_hold_buffer_$index -net_name listed_hold_net_$index
}

# Slew on the extracted wires: run P8's sign-off read 336.5 ps against 320 at SS on the
# memory port's skid_data[125] and skid_request_data[10] inputs, which the global-route
# estimate had passed.
if {$mode eq "func"} {
  repair_design -slew_margin 10 -cap_margin 10
}

# Slew that repair_design leaves on the extracted wires (flow/slew_buffers.tcl): every net
# with a pin within 5% of the 320 ps limit at SS gets a buffer midway to its far loads.
source flow/slew_buffers.tcl
if {$mode eq "func"} {
  buffer_slew_nets $build/reports/eco_func_slew_[file rootname [file tail $output]].rpt 304
}

# Setup repair resizes and swaps only: its rebuffering needs the global routes of the nets it
# rebuffers, which a routed database read back doesn't have (RSZ-0074 in a trial on P5).
# Its margin of 10 ps covers the estimated parasitics of the nets that it changes.
if {$mode eq "func"} {
  repair_timing -setup -setup_margin 10 -max_iterations 200 -skip_buffering -skip_gate_cloning -verbose
}
# The margin covers the parasitics of the nets that the repair itself changes, which are
# estimated until the next extraction.
repair_timing -hold -hold_margin 8 -verbose

# Only new and resized cells move in legalization; the rest stay where they were routed.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_master $name] && [dict get $before_master $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The old wires of every net whose pins changed, or that touches a new, resized or moved
# cell, go, so that the router draws them again.
set changed {}
set new_cells 0
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_master $name]} {
    incr new_cells
  } elseif {[dict get $before_master $name] ne [[$inst getMaster] getName]
            || [dict get $before_location $name] ne [$inst getLocation]} {
    incr changed_cells
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]} {
    dict set changed $name 1
  }
}
set destroyed 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco $mode: $new_cells new cells, $changed_cells resized or moved, [dict size $changed] nets to route again ($destroyed had wires)"
set file [open $build/reports/eco_${mode}_changes.txt w]
puts $file "changed_nets [dict size $changed]"
close $file

global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/eco_${mode}_congestion.rpt

# timing after the repair, on the extracted wires and the repair's own estimates
set report $build/reports/eco_${mode}_timing.txt
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_design_area >> $report
puts [exec head -4 $report]

save_stage $output
