# Vt mix check input with a fault: two cells in five turned to SLVT.
# openroad -exit tests/cases/vt_mix_bad.tcl, with ODB (the good database) and BAD (the one to write)

read_db $::env(ODB)
set db [ord::get_db]
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(\w+)_ASAP7_75t_(L|R)$} $name -> base] && $index % 5 < 2} {
    set master [$db findMaster ${base}_ASAP7_75t_SL]
    if {$master ne "NULL"} {
      $inst swapMaster $master
    }
  }
  incr index
}
write_db $::env(BAD)
