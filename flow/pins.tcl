# Pins by edge, in data-flow order

source flow/setup.tcl
load_stage $build/2_1_outline.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# Bit b of granule g goes to position 8b + g, and the two buses of an edge alternate,
# so that a granule shift moves each bit only a few tracks.
proc line_order {first second} {
  set names {}
  for {set position 0} {$position < 512} {incr position} {
    set index [expr {64 * ($position % 8) + $position / 8}]
    lappend names "$first\[$index\]" "$second\[$index\]"
  }
  return $names
}

# Pins go on the edge's track grid at an even pitch, from the first position onwards.
proc place_row {names edge first pitch} {
  global die_width die_height
  if {$edge eq "south"} {
    set layer M5
    set track_offset 0.012
  } else {
    set layer M4
    set track_offset 0.012
  }
  set track 0.048
  set position $first
  foreach name $names {
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
      error "pins: no port $name"
    }
    set snapped [expr {$track_offset + round(($position - $track_offset) / $track) * $track}]
    switch $edge {
      west  { place_pin -pin_name $name -layer $layer -location [list 0.12 $snapped] -pin_size {0.24 0.024} }
      east  { place_pin -pin_name $name -layer $layer -location [list [expr {$die_width - 0.12}] $snapped] -pin_size {0.24 0.024} }
      south { place_pin -pin_name $name -layer $layer -location [list $snapped 0.12] -pin_size {0.024 0.24} }
    }
    set position [expr {$position + $pitch}]
  }
}

proc place_span {names edge from to} {
  set pitch [expr {($to - $from) / [llength $names]}]
  place_row $names $edge [expr {$from + $pitch / 2}] $pitch
}

# west: compressor and decompressor, control at the north end
set west [line_order cmp_line dcp_line]
lappend west dcp_valid dcp_ready {*}[bits dcp_class 4] {*}[bits dcp_tag 8]
lappend west cmp_valid cmp_ready cmp_write {*}[bits cmp_class 4] {*}[bits cmp_tag 8] {*}[bits cmp_addr 46]
place_span $west west $core_bottom $core_top

# east: memory requests and responses, control at the north end
set east [line_order mem_req_data mem_rsp_data]
lappend east {*}[bits mem_req_mask 64]
lappend east mem_rsp_valid mem_rsp_ready {*}[bits mem_rsp_id 15]
lappend east mem_req_valid mem_req_ready mem_req_write {*}[bits mem_req_addr 34] {*}[bits mem_req_id 15]
place_span $east east $core_bottom $core_top

# south: test and reset west of the clock, AXI east of it, clk in the middle
set south_west {}
for {set i 0} {$i < 16} {incr i} {
  lappend south_west "scan_in\[$i\]" "scan_out\[$i\]"
}
lappend south_west scan_en test_mode rst_n
set south_east {axi_aclk axi_aresetn axi_awvalid axi_awready}
lappend south_east {*}[bits axi_awaddr 12] axi_wvalid axi_wready {*}[bits axi_wdata 32] {*}[bits axi_wstrb 4]
lappend south_east axi_bvalid axi_bready {*}[bits axi_bresp 2]
lappend south_east axi_arvalid axi_arready {*}[bits axi_araddr 12]
lappend south_east axi_rvalid axi_rready {*}[bits axi_rdata 32] {*}[bits axi_rresp 2] axi_irq
set south_pitch 0.96
set middle [expr {$die_width / 2}]
place_row [list clk] south $middle $south_pitch
place_row [lreverse $south_west] south [expr {$middle - $south_pitch}] [expr {-$south_pitch}]
place_row $south_east south [expr {$middle + $south_pitch}] $south_pitch

# every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: [$bterm getName] not placed"
  }
}

save_stage $build/2_2_pins.odb
