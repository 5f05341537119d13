# Scan flush input with a fault: chain 5 skips its first flop, so it is one flop short.
# openroad -exit tests/cases/scan_break.tcl, with ODB (the good database) and NETLIST (the one to write)

read_db $::env(ODB)
set block [ord::get_db_block]
set scan_in [[$block findBTerm "scan_in\[5\]"] getNet]
set first ""
set net $scan_in
while {$first eq "" && $net ne "NULL"} {
  set next NULL
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set first [$iterm getInst]
    } elseif {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set net $next
}
if {$first eq ""} {
  error "scan_break: no flop on scan_in\[5\]"
}
foreach iterm [[[$first findITerm QN] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    $iterm connect $scan_in
  }
}
write_verilog $::env(NETLIST)
