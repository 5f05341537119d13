# Insertion delay and skew of each functional clock against the specification's limits.
# openroad -exit scripts/clock_figures.tcl, with ODB (default build/flow/6_final.odb),
# SPEF (slow-corner parasitics; without it a routed database is extracted) and LIMITS
# (a Tcl file that sets clock_limits, for a test of the check itself).

set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/6_final.odb"}]
set ::env(BUILD) [file dirname $odb]
set ::env(THREADS) [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set clock_limits {clk {insertion 350 skew 80} axi_clk {insertion 420 skew 80}}
if {[info exists ::env(LIMITS)]} {
  source $::env(LIMITS)
}

proc fail {text} {
  puts "FAIL  $text"
  puts "CLOCK FIGURES FAIL"
  exit 1
}

if {![file exists $odb]} {
  fail "no database $odb"
}
source flow/setup.tcl
set ::clock_tree_built 1
if {[catch {load_stage $odb} message]} {
  fail "can't load $odb: $message"
}

# parasitics
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(SPEF)]} {
  if {![file exists $::env(SPEF)]} {
    fail "no parasitics $::env(SPEF)"
  }
  read_spef $::env(SPEF)
  set source "parasitics from $::env(SPEF)"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file join $::env(BUILD) clock_figures.spef]
  write_spef $spef
  read_spef $spef
  set source "parasitics extracted from the routed database"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set source "parasitics estimated from placement, clock wires on M5"
}

# The tree is judged as built, so the SDC's OCV derates are taken off.
unset_timing_derate
puts "info  slow corner, $source, no OCV derate"

# Sinks of a clock: register and SRAM clock pins that it reaches. Clock gates are part
# of the tree, and the divider flop is outside the core skew group by design.
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {[string match ICG* [get_property $cell ref_name]] || [string match *u_clock_divider* $name]} continue
  foreach clock [get_property $pin clocks] {
    dict lappend sinks [get_property $clock name] $pin
  }
}
foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name == clk"] {
  foreach clock [get_property $pin clocks] {
    if {[lsearch -exact [dict get $sinks [get_property $clock name]] $pin] < 0} {
      dict lappend sinks [get_property $clock name] $pin
    }
  }
}

set failures 0
dict for {clock limits} $clock_limits {
  if {![dict exists $sinks $clock]} {
    fail "$clock reaches no register"
  }
  set earliest inf
  set latest -inf
  set latest_pin ""
  set earliest_pin ""
  set macro_latest -inf
  foreach pin [dict get $sinks $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "$clock has no arrival at [get_full_name $pin]"
    }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
    if {[string match *u_macro/clk [get_full_name $pin]]} {
      set macro_latest [expr {max($macro_latest, $arrival)}]
    }
  }
  set skew [expr {$latest - $earliest}]
  set count [llength [dict get $sinks $clock]]
  foreach {figure value limit} [list insertion $latest [dict get $limits insertion] skew $skew [dict get $limits skew]] {
    set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    puts [format "%-5s %-8s %-9s %6.1f ps (limit %d ps, %d sinks)" $verdict $clock $figure $value $limit $count]
  }
  puts [format "info  %-8s earliest %6.1f ps at %s" $clock $earliest $earliest_pin]
  puts [format "info  %-8s latest   %6.1f ps at %s" $clock $latest $latest_pin]
  if {$macro_latest > -inf} {
    puts [format "info  %-8s latest SRAM clock pin %6.1f ps" $clock $macro_latest]
  }
}

if {$failures} {
  puts "CLOCK FIGURES FAIL: $failures over the limits"
  exit 1
}
puts "CLOCK FIGURES PASS"
