# Timing repair of a routed ECO database on its extracted wires, with every start cell in place

set flow_corners {slow fast}
source flow/setup.tcl
set ::clock_tree_built 1
set input $::env(ECO_REPAIR_INPUT)
set output $::env(ECO_REPAIR_OUTPUT)
set reports $build/reports
set round [expr {[info exists ::env(ECO_REPAIR_ROUND)] ? $::env(ECO_REPAIR_ROUND) : 1}]
set cell_budget 400
file mkdir $reports $build/logs

# start cells
# Filler is left out: the start database has it and the routed ECO database doesn't yet.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_START)
set start_places {}
set start_masters {}
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
odb::dbDatabase_destroy $start_db

read_db $input
set db [ord::get_db]
set block [ord::get_db_block]

# extracted parasitics
# The extraction runs in a session of its own, because it drops the router's patch shapes
# from every wire of the database that it reads (flow/extract.tcl).
set spef $build/eco_repair${round}.spef
file delete -force $spef
exec env EXTRACT_INPUT=$input EXTRACT_SPEF=$spef openroad -no_init -no_splash -exit -threads $::env(THREADS) \
  flow/extract.tcl > $build/logs/repair${round}_extract.log 2>@1
foreach corner $flow_corners {
  read_spef -corner $corner $spef
}

# The SDC comes after the parasitics, so that the port budgets count from the register
# nearest the extracted mean clock arrival.
read_sdc constraints/cla_func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* SDF*}]

proc report_state {label} {
  puts "eco repair $label: setup [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
    TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps,\
    hold [sta::format_time [sta::worst_slack_cmd min] 1] ps,\
    [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}
report_state before
report_checks -path_delay max -fields {slew cap input fanout} -digits 1
report_checks -path_delay min -digits 1

# state before the repair
set before_master {}
set before_location {}
foreach inst [$block getInsts] {
  dict set before_master [$inst getName] [[$inst getMaster] getName]
  dict set before_location [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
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

# Vt flavours of one cell share their layout and pins, so a swap between them keeps every wire.
proc layout_name {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} name
  return $name
}

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [format "%.1f%% of %d cells" [expr {100.0 * $slvt / $cells}] $cells]
}
puts "eco repair: SLVT [slvt_share] before"

# A start cell may change only where it stands, so one that the repair made wider gets the
# width of its start master back, in its new Vt flavour where the library has it.
proc keep_start_widths {step} {
  global start_masters db
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start_masters $name]} continue
    set start [$db findMaster [dict get $start_masters $name]]
    if {[[$inst getMaster] getWidth] == [$start getWidth]} continue
    regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt
    set flavour [$db findMaster [layout_name [$start getName]]_ASAP7_75t_$vt]
    $inst swapMaster [expr {$flavour ne "NULL" ? $flavour : $start}]
    incr restored
  }
  puts "eco repair: $restored start cells made wider by $step went back to their start width"
}

set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers 1]
foreach {layer adjustment} {M2 0.50 M3 0.40 M4 0.25 M5 0.15 M6 0.10 M7 0.10} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# electrical repair
# On the extracted wires, as the base flow's routed-database repair does. With the parasitics
# source set to the routes (est::set_parasitics_src detailed_routing), ECO 2 on run P10 stopped
# here: the repair built a net's tree from global routes that a routed database read back
# doesn't have (RSZ-0074 on net4718).
repair_design -slew_margin 10 -cap_margin 10
keep_start_widths repair_design
source flow/slew_buffers.tcl
buffer_slew_nets $reports/eco_repair${round}_slew.rpt 304
report_state "after repair_design"

# setup on the ECO's cells
# Start cells are dont_touch here, which keeps sizing off them. Buffering is left out,
# because a buffer in front of a dont_touch load stops the repair (RSZ-3006).
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
repair_timing -setup -setup_margin 10 -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -verbose
report_state "after setup repair"

# Vt swaps of start cells
# Only combinational start cells off the clock tree join, and a swap between flavours of
# one cell keeps its width, its pins and its wires.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] 1
  }
}
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set swappable {}
foreach inst $held {
  if {[[$inst getMaster] getType] ne "CORE" || [dict exists $registers [$inst getName]]} continue
  set on_clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [dict exists $clock_nets [[$iterm getNet] getName]]} {
      set on_clock 1
    }
  }
  if {!$on_clock} {
    $inst setDoNotTouch 0
    dict set swappable [$inst getName] 1
  }
}
repair_timing -setup -setup_margin 10 -sequence vt_swap -skip_last_gasp -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_size_down -verbose
foreach inst $held {
  $inst setDoNotTouch 0
}
keep_start_widths "the Vt swaps"
report_state "after Vt swaps"

# hold
repair_timing -hold -hold_margin 8 -verbose
keep_start_widths "hold repair"
report_state "after hold repair"

# legalization with every start cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
check_supplies

# wires to draw again
# Nets of new and moved cells, of cells whose layout changed, and nets whose pins changed lose
# their wires. A Vt swap alone keeps them.
set changed {}
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_master $name]} {
    lappend new_cells $name
  } elseif {[layout_name [dict get $before_master $name]] eq [layout_name [[$inst getMaster] getName]]
            && [dict get $before_location $name] eq [list {*}[$inst getLocation] [$inst getOrient]]} {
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
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set file [open $reports/repair${round}_rerouted_nets.txt w]
puts $file [join [lsort [dict keys $changed]] \n]
close $file
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_repair${round}_congestion.rpt

# nets without a wire
# The incremental global route also takes the wires of nets on Vt-swapped cells: ECO 2's
# second round on run P11 changed no net but left 95 without a wire after 31 swaps. The
# held route draws every one of them, so a round routes whenever any is left.
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr unwired
  }
}

# cells against the start
set added 0
set moved {}
set removed 0
set resized 0
set swapped 0
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $start_places $name]} {
    incr added
  } elseif {[dict get $start_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  } elseif {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    incr resized
    if {[layout_name [dict get $start_masters $name]] eq [layout_name [[$inst getMaster] getName]]} {
      incr swapped
    }
  }
}
dict for {name -} $start_places {
  if {![dict exists $present $name]} {
    incr removed
  }
}
set report $reports/eco_repair${round}_cells.txt
set file [open $report w]
puts $file "cells_added [expr {$added}]"
puts $file "cells_added_by_repair [llength $new_cells]"
puts $file "cells_removed $removed"
puts $file "cells_moved [llength $moved]"
puts $file "cells_resized $resized"
puts $file "cells_resized_vt_only $swapped"
puts $file "nets_changed [dict size $changed]"
puts $file "nets_to_route $unwired"
puts $file "eco_cells [expr {$added + [llength $moved]}]"
close $file
puts [exec cat $report]
puts "eco repair: SLVT [slvt_share] after"
if {[llength $moved]} {
  error "eco repair: [llength $moved] start cells moved, such as [lrange $moved 0 4]"
}
if {$added + [llength $moved] > $cell_budget} {
  error "eco repair: [expr {$added + [llength $moved]}] cells added or moved, over the budget of $cell_budget"
}

# timing on the extracted wires and the estimates of the changed nets
set report $reports/eco_repair${round}_timing.txt
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
puts [exec head -4 $report]

file delete $spef
save_stage $output
