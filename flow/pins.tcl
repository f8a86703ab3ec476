# PINS
# Pins go by edge as the data flow runs: ingress west, egress east, AXI north, APB, test, core clock and
# resets south. Each bus is laid bit by bit along its edge; inputs and outputs of a channel stay together.

proc bus_bits {port_pattern} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $port_pattern $name]} {
      regexp {\[(\d+)\]$} $name -> index
      if {![info exists index]} {
        set index 0
      }
      lappend bits [list $index $name]
      unset index
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

proc edge_pins {patterns} {
  set pins {}
  foreach pattern $patterns {
    set bits [bus_bits $pattern]
    if {![llength $bits]} {
      error "pins: no port matches $pattern"
    }
    lappend pins {*}$bits
  }
  return $pins
}

# Spreads the pins evenly from start to end (um) along one edge, on the tracks of the given layer.
proc place_edge {edge pins start end layer} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  set pitch [expr {($end - $start) / max(1, [llength $pins])}]
  set track [expr {$layer eq "M4" ? 0.048 : 0.048}]
  set offset 0.012
  set position [expr {$start + $pitch / 2}]
  foreach pin $pins {
    set along [expr {$offset + round(($position - $offset) / $track) * $track}]
    switch $edge {
      west { set location [list 0 $along] }
      east { set location [list $width $along] }
      south { set location [list $along 0] }
      north { set location [list $along $height] }
    }
    if {$edge in {west east}} {
      set size {0.2 0.024}
    } else {
      set size {0.024 0.2}
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

set die [[ord::get_db_block] getDieArea]
set die_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_width [expr {[$die xMax] / double($die_dbu)}]
set die_height [expr {[$die yMax] / double($die_dbu)}]
set edge_margin 4.0

# WEST: INGRESS, between the banks of the west corners
set west [edge_pins {in_valid in_ready in_start in_end in_flow* in_seq* in_bytes* in_data*}]
place_edge west $west [expr {$margin + $macro_height + 2 * $halo}] [expr {$top_y - 2 * $halo}] M4

# EAST: EGRESS
set east [edge_pins {out_valid out_ready out_start out_end out_gap out_flow* out_bytes* out_data*}]
place_edge east $east [expr {$margin + $macro_height + 2 * $halo}] [expr {$top_y - 2 * $halo}] M4

# NORTH: AXI4, routed over the macros on M5 and up
set north [edge_pins {
  axi_awid* axi_awaddr* axi_awlen* axi_awsize* axi_awburst* axi_awvalid axi_awready
  axi_wdata* axi_wstrb* axi_wlast axi_wvalid axi_wready
  mem_clk mem_rst_n
  axi_bid* axi_bresp* axi_bvalid axi_bready
  axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arvalid axi_arready
  axi_rid* axi_rdata* axi_rresp* axi_rlast axi_rvalid axi_rready
}]
place_edge north $north $edge_margin [expr {$die_width - $edge_margin}] M5

# SOUTH: APB, CLOCKS AND RESETS, TEST
set south [edge_pins {
  apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb* apb_pprot* apb_prdata* apb_pready apb_pslverr
  apb_clk apb_rst_n core_clk core_rst_n
  scan_clk scan_mode scan_en scan_in* scan_out*
}]
place_edge south $south $edge_margin [expr {$die_width - $edge_margin}] M5

write_pin_placement $::env(FLOW_REPORTS)/pins.tcl
