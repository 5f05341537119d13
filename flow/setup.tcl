# Libraries and settings shared by every stage

set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram7_256x34 fakeram_256x128 fakeram7_64x256}
set signal_layers {M2 M7}
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl

# Views by corner: the slow one alone through placement, the fast one added for hold from
# the clock tree on. Standard cells come first, so that the SDC takes their units (ps, fF).
if {![info exists flow_corners]} {
  set flow_corners slow
}
if {[llength $flow_corners] > 1} {
  define_corners {*}$flow_corners
}
foreach corner $flow_corners {
  set corner_option [expr {[llength $flow_corners] > 1 ? [list -corner $corner] : {}}]
  set process [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_2\[12\]*.lib*]] {
      read_liberty {*}$corner_option $file
    }
  }
  # The SRAMs have one typical view, which serves every corner under a wider derate.
  foreach macro $macro_masters {
    read_liberty {*}$corner_option $platform/lib/NLDM/$macro.lib
  }
}

proc load_stage {odb} {
  global platform
  read_db $odb
  read_sdc constraints/cla_func.sdc
  # The flow leaves scan_en free, so that repair buffers its 22,000 loads and fixes hold on
  # the shift paths; sign-off holds it by case analysis in each mode.
  unset_case_analysis [get_ports scan_en]
  # Setup on the scan enable is a shift-mode matter (10 ns). Timed at 1 GHz, its buffer tree
  # failed by 1.5 ns, and setup repair then removed the tree that repair_design had built.
  set_false_path -setup -from [get_ports scan_en]
  source $platform/setRC.tcl
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* SDF*}]
}

proc save_stage {odb} {
  write_db $odb
  puts "wrote $odb"
}

# Every endpoint but a forwarded clock's port has a constraint. Scan inputs count only
# once the chains are stitched.
proc check_constrained {} {
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
      set pin [get_pins -quiet [get_full_name $source]]
      if {$pin ne ""} {
        foreach port [get_ports -quiet -of_objects [get_nets -of_objects $pin]] {
          lappend clock_sources [get_full_name $port]
        }
      }
    }
  }
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set text [sta::redirect_string_end]
  set unconstrained {}
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name] || $name in $clock_sources} continue
    if {[string match */SI $name] && [get_nets -quiet -of_objects [get_pins -quiet $name]] in {"" NULL}} continue
    lappend unconstrained $name
  }
  if {[llength $unconstrained]} {
    error "flow: [llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
  }
}

# Every supply pin of every instance is on a supply net.
proc check_supplies {} {
  global_connect
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "flow: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
}
