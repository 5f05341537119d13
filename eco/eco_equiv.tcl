# Quick equivalence of the ECO database's netlist with the resynthesized netlist (yosys -c)
# Registers, latches, clock gates and macros are cut by instance name, so each register's
# next state, each clock-gate enable, each macro input and each output is compared as a
# function of register outputs, macro outputs and inputs. The miter has no register left,
# so ABC's &cec proves it rather than dsec.

yosys -import
set platform $::env(FLOW_HOME)/platforms/asap7
set work $::env(ECO_WORK)
file mkdir $work

# sequential cells and macros as black boxes, the other cells with their functions
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_{L,R,SL}VT_SS_nldm_*.lib]] {
  read_liberty -lib $file
}
foreach macro {fakeram7_256x34 fakeram_256x128 fakeram7_64x256} {
  read_liberty -lib $platform/lib/NLDM/$macro.lib
}
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{L,R,SL}VT_SS_nldm_*.lib.gz]] {
  read_liberty -ignore_miss_func $file
}

# Registers that synthesis left unnamed get one common name on both sides, from the pairs
# that the ECO script found.
proc read_side {file module} {
  read_verilog $file
  yosys rename cla $module
}
read_side $::env(ECO_GOLD) gold
read_side $::env(ECO_GATE) gate
set index 0
set pairs [open $::env(ECO_PAIRS)]
while {[gets $pairs line] >= 0} {
  lassign $line gate_name gold_name
  foreach {module name} [list gate $gate_name gold $gold_name] {
    yosys cd $module
    yosys rename $name paired_register_$index
    yosys cd ..
  }
  incr index
}
close $pairs
setattr -mod -unset top gold gate
hierarchy -check
flatten gold gate
opt_clean

# cut at every black box
expose -evert gold/t:* gate/t:*
hierarchy -check

# Clock pins are left out (the tree is frozen, and clones of clock gates differ by name),
# as are scan pins, the lockup latches and the scan outputs.
foreach module {gold gate} {
  delete -port $module/w:*.CLK $module/w:*.GCLK $module/w:*.clk $module/w:*.SE $module/w:*.SI \
    $module/w:*_split_*.* $module/w:scan_lockup_* $module/w:scan_out
}
proc ports {module} {
  set result {}
  foreach line [split [tee -q -s result.string select -list $module/i:* $module/o:*] \n] {
    set name [string trim [string range $line [string length $module/] end]]
    if {$name ne ""} {
      lappend result $name
    }
  }
  return $result
}
set gold_ports [ports gold]
set gate_ports [ports gate]
foreach port $gold_ports {
  set in_gold($port) 1
}
foreach port $gate_ports {
  set in_gate($port) 1
}
set unexpected {}
foreach port $gold_ports {
  if {![info exists in_gate($port)]} {
    lappend unexpected gold/$port
  }
}
foreach port $gate_ports {
  if {![info exists in_gold($port)]} {
    lappend unexpected gate/$port
  }
}
if {[llength $unexpected]} {
  error "equiv: [llength $unexpected] ports without a counterpart, such as [lrange $unexpected 0 9]"
}

miter -equiv -flatten gold gate miter
hierarchy -top miter
setundef -undriven -init -zero
techmap
opt -fast
aigmap
write_aiger -zinit $work/miter.aig
log "equiv: miter written, [llength $gold_ports] ports compared"
