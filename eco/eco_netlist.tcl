# The ECO's synthesized netlist linked on its own, for the patch session to read beside the base database

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x34 fakeram_256x128 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_verilog $::env(ECO_NETLIST)
link_design cla
write_db $::env(ECO_NETLIST_ODB)
