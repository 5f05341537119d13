# Scan chains stitched by placement: one serpentine through the block, cut into 16 chains

source flow/setup.tcl
load_stage $build/3_1_global.odb

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 16
set strip_count 16

# The clock root of a flop: the AXI divider's buffer or the clk port, through gates and buffers.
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
      error "chains: can't trace the clock through [$cell getName]"
    }
    set net [$input getNet]
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by clock root
set core_flops {}
set axi_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [centre $inst] x y
  if {[clock_root $inst] eq "axi"} {
    lappend axi_flops [list $inst $x $y]
  } else {
    lappend core_flops [list $inst $x $y]
  }
}

# Serpentine: equal-count strips west to east, each climbed on its west half and
# descended on its east half.
proc serpentine {flops strips} {
  set flops [lsort -integer -index 1 $flops]
  set size [expr {int(ceil([llength $flops] / double($strips)))}]
  set order {}
  for {set s 0} {$s < $strips} {incr s} {
    set strip [lrange $flops [expr {$s * $size}] [expr {($s + 1) * $size - 1}]]
    set half [expr {[llength $strip] / 2}]
    lappend order {*}[lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    lappend order {*}[lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  }
  return $order
}

# The AXI flops join the path as one run, beside the core flop nearest their middle, so that
# the path changes clock tree only twice.
set path [serpentine $core_flops $strip_count]
if {[llength $axi_flops]} {
  set axi_run [serpentine $axi_flops 1]
  set sum_x 0
  set sum_y 0
  foreach flop $axi_run {
    incr sum_x [lindex $flop 1]
    incr sum_y [lindex $flop 2]
  }
  set mid_x [expr {$sum_x / [llength $axi_run]}]
  set mid_y [expr {$sum_y / [llength $axi_run]}]
  set nearest 0
  set best inf
  set index 0
  foreach flop $path {
    set distance [expr {abs([lindex $flop 1] - $mid_x) + abs([lindex $flop 2] - $mid_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $index
    }
    incr index
  }
  set path [linsert $path $nearest {*}$axi_run]
}

# A lockup latch, transparent while the launching clock is low, goes wherever the chain
# passes from one clock tree to the other, so that skew between the trees can't break hold.
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set lockups 0
proc scan_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# chains differ by one flop at most
set base [expr {[llength $path] / $chain_count}]
set longer [expr {[llength $path] % $chain_count}]
set start 0
set report [open $build/scan_chains.txt w]
for {set c 0} {$c < $chain_count} {incr c} {
  set length [expr {$base + ($c < $longer)}]
  set chain [lrange $path $start [expr {$start + $length - 1}]]
  incr start $length
  set scan_in_net [[$block findBTerm "scan_in\[$c\]"] getNet]
  set previous_net $scan_in_net
  set previous_root ""
  set previous_inst ""
  foreach flop $chain {
    set inst [lindex $flop 0]
    set root [clock_root $inst]
    if {$previous_root ne "" && $root ne $previous_root} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${c}_$lockups"]
      lassign [centre $previous_inst] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set previous_net [scan_net "scan_lockup_${c}_${lockups}_q"]
      [$latch findITerm Q] connect $previous_net
      incr lockups
    }
    [$inst findITerm SI] connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [scan_net "scan_chain_${c}_[$inst getId]"]
      [$inst findITerm QN] connect $previous_net
    }
    set previous_root $root
    set previous_inst $inst
  }

  # The chain's end replaces the tie on scan_out: a tie buffer takes the chain on its
  # input, a bare tie loses the port.
  set scan_out [$block findBTerm "scan_out\[$c\]"]
  set driver [[$scan_out getNet] getFirstOutput]
  if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
    [[$driver getInst] findITerm A] connect $previous_net
  } else {
    $scan_out connect $previous_net
  }
  puts $report "chain $c length [llength $chain] first [[lindex $chain 0 0] getName] last [[lindex $chain end 0] getName]"
}
close $report

# ties left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set net [$iterm getNet]
    }
  }
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
  }
}

puts "chains: $chain_count chains of $base to [expr {$base + ($longer > 0)}] flops, [llength $axi_flops] AXI flops, $lockups lockup latches"
check_supplies
save_stage $build/3_2_chains.odb
