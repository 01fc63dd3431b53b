source flow/setup.tcl
source flow/outline.tcl
source flow/rows.tcl

read_verilog $::env(NETLIST)
link_design pheasant_iser
read_sdc constraints/pheasant_iser.func.sdc

# OUTLINE
# A notched L: the northeast corner, 40% of each side, belongs to the transport block.
set die [list 0 0 $side_x 0 $side_x $notch_y $notch_x $notch_y $notch_x $side_y 0 $side_y]
initialize_floorplan -die_area $die -core_area $die -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_layers

# MACRO QUERIES
proc bank_of {name} {
  if {[regexp {\[(\d+)\]} $name -> index]} {
    return $index
  }
  return 0
}

proc macros_of {master {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -command {apply {{a b} {expr {[bank_of $a] - [bank_of $b]}}}} $found]
}

proc put_macro {name x y orient} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Facing columns: the MY macro has its pins on its east side, the R0 macro on its west side.
proc facing_pair {west east x y gap width} {
  put_macro $west $x $y MY
  put_macro $east [expr {$x + $width + $gap}] $y R0
}

set tc [macros_of fakeram_256x128]
set rs [macros_of fakeram_256x64 *rs_arb*]
set pl [macros_of fakeram_256x64 *pl_arb*]
set qc [macros_of fakeram7_64x256]
set stg [macros_of fakeram7_256x256]
foreach group {tc rs pl qc stg} count {8 8 8 4 4} {
  if {[llength [set $group]] != $count} {
    error "expected $count macros in group $group, found [llength [set $group]]"
  }
}

# COMMAND REGION: TC, ONE ROW OF EIGHT UNDER THE NORTH EDGE
set tc_w 16.72
set tc_h 84.0
set x $tc_x0
foreach {west east} $tc {
  facing_pair $west $east $x [expr {$side_y - $tc_h}] $tc_gap $tc_w
  set x [expr {$x + 2 * $tc_w + $tc_gap}]
}

# REGISTRATION REGION: QC, FACE-TO-FACE PAIR OF TWO-HIGH COLUMNS
set qc_w 33.25
set qc_h 46.8
foreach level {0 1} {
  set y [expr {$notch_y - $qc_top_gap - (2 - $level) * $qc_h - (1 - $level) * $stack_gap}]
  facing_pair [lindex $qc [expr {2 * $level}]] [lindex $qc [expr {2 * $level + 1}]] $qc_x0 $y $qc_channel $qc_w
}

# TRANSLATION REGION: RS AND PL, FOUR COLUMNS OF FOUR
set ram_w 16.72
set ram_h 42.0
set x $trans_x0
foreach banks [list $rs $pl] {
  foreach level {0 1 2 3} {
    set y [expr {$level * ($ram_h + $stack_gap)}]
    facing_pair [lindex $banks $level] [lindex $banks [expr {$level + 4}]] $x $y $trans_channel $ram_w
  }
  set x [expr {$x + 2 * $ram_w + $trans_channel}]
}

# PLACEMENT REGION: STG, FACE-TO-FACE PAIR AGAINST THE EAST EDGE
set stg_w 33.25
set stg_h 84.0
foreach level {0 1} {
  facing_pair [lindex $stg [expr {2 * $level}]] [lindex $stg [expr {2 * $level + 1}]] $stg_x0 [expr {$level * ($stg_h + $stack_gap)}] $stg_channel $stg_w
}

# ROUTING GAPS
# Gaps under 14 um get no taps, so their rows are removed and they are left to routing.
foreach box $blocked_boxes {
  cut_rows_around $box
}

# PINS
# Pins are spread evenly over their stretch of edge, alternating between two layers. Pins on the
# notch are drawn by hand, since snapping goes to the bounding box, and stand 0.1 um inside its
# edges: the router treats the notch as an obstruction, and pins touching it break the spacing rules.
set track_offset [dict create M4 0.012 M5 0.012 M6 0.016 M7 0.016]
set track_pitch [dict create M4 0.048 M5 0.048 M6 0.064 M7 0.064]
set pin_width [dict create M4 0.024 M5 0.024 M6 0.032 M7 0.032]

proc on_track {value layer} {
  set offset [dict get $::track_offset $layer]
  set pitch [dict get $::track_pitch $layer]
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# The grid's M5 and M7 straps end at the notch edge, so a notch pin on one of their tracks would
# sit end to end with a strap. Such a pin moves along the edge, a track at a time, until it is clear.
set strap_sets [dict create M5 {0.3 5.4 {{0.0 0.312}}} M7 {2.0 10.8 {{0.0 0.544} {5.4 5.944}}}]

proc clear_of_straps {along layer} {
  lassign [dict get $::strap_sets $layer] offset pitch spans
  set pitch_track [dict get $::track_pitch $layer]
  for {set tries 0} {$tries < 40} {incr tries} {
    set phase [expr {fmod($along - $offset, $pitch)}]
    if {$phase < 0} {
      set phase [expr {$phase + $pitch}]
    }
    set clear 1
    foreach span $spans {
      lassign $span low high
      if {$phase > $low - 0.15 && $phase < $high + 0.15} {
        set clear 0
      }
    }
    if {$clear} {
      return $along
    }
    set along [expr {$along + $pitch_track}]
  }
  return $along
}

proc spread_pins {ports edge from to layers} {
  set count [llength $ports]
  set step [expr {($to - $from) / double($count)}]
  set depth 0.1
  set setback 0.1
  set used [dict create]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [on_track [expr {$from + ($index + 0.5) * $step}] $layer]
    if {$edge eq "notch_h"} {
      set along [clear_of_straps $along $layer]
      while {[dict exists $used $layer,[format %.3f $along]]} {
        set along [clear_of_straps [expr {$along + [dict get $::track_pitch $layer]}] $layer]
      }
      dict set used $layer,[format %.3f $along] 1
    }
    set width [dict get $::pin_width $layer]
    switch $edge {
      west {
        place_pin -pin_name $port -layer $layer -location [list 0 $along] -force_to_die_boundary
      }
      south {
        place_pin -pin_name $port -layer $layer -location [list $along 0] -force_to_die_boundary
      }
      notch_h {
        place_pin -pin_name $port -layer $layer -location [list $along [expr {$::notch_y - $setback - $depth / 2}]] -pin_size [list $width $depth]
      }
      notch_v {
        place_pin -pin_name $port -layer $layer -location [list [expr {$::notch_x - $setback - $depth / 2}] $along] -pin_size [list $depth $width]
      }
    }
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set west_h {M4 M6}
set south_v {M5 M7}

set cpl_pins [concat cpl_valid cpl_ready [bus cpl_data 128]]
set apb_pins [concat apb_pclk apb_presetn apb_psel apb_penable apb_pwrite [bus apb_paddr 12] [bus apb_pwdata 32] [bus apb_prdata 32] apb_pready apb_pslverr]
# Pins on M4 would sit under the TC row's obstruction, so they stay in the band below it.
spread_pins [concat $cpl_pins $apb_pins] west [expr {$notch_y + 2}] [expr {$side_y - $tc_h - 2}] $west_h

set cmd_pins [concat cmd_valid cmd_ready [bus cmd_data 256] cmd_last]
set test_pins [concat scan_en test_mode [bus scan_in 16] [bus scan_out 16]]
set qc_bottom [expr {$notch_y - $qc_top_gap - 2 * $qc_h - $stack_gap}]
spread_pins [concat clk rst_n ts_clk $test_pins $cmd_pins] west 4 [expr {$qc_bottom - 2}] $west_h

set sgl_pins [concat sgl_arvalid sgl_arready [bus sgl_araddr 64] [bus sgl_arid 4] [bus sgl_arlen 8] [bus sgl_arsize 3] [bus sgl_arburst 2] [bus sgl_arcache 4] [bus sgl_arprot 3] sgl_rvalid sgl_rready [bus sgl_rdata 256] [bus sgl_rid 4] [bus sgl_rresp 2] sgl_rlast]
spread_pins $sgl_pins south 4 $sgl_east $south_v

set aw_pins [concat pld_awvalid pld_awready [bus pld_awaddr 64] [bus pld_awid 4] [bus pld_awlen 8] [bus pld_awsize 3] [bus pld_awburst 2] [bus pld_awcache 4] [bus pld_awprot 3] pld_bvalid pld_bready [bus pld_bid 4] [bus pld_bresp 2]]
spread_pins $aw_pins south $aw_west [expr {$stg_x0 - 2}] $south_v

set w_pins [concat pld_wvalid pld_wready [bus pld_wdata 256] [bus pld_wstrb 32] pld_wlast]
spread_pins $w_pins south [expr {$stg_x0 + $stg_w - $w_overhang}] [expr {$stg_x0 + $stg_w + $stg_channel + $w_overhang}] $south_v

# rx_ pins fill the strip's mouth, and the last of them the channel's.
set rx_pins [concat rx_valid rx_ready [bus rx_data 256] rx_sop rx_eop [bus rx_mty 5]]
set strip_count [expr {[llength $rx_pins] - $rx_channel_pins}]
lassign [lindex $rx_stretches 0] from to
spread_pins [lrange $rx_pins 0 [expr {$strip_count - 1}]] notch_h $from $to $south_v
lassign [lindex $rx_stretches 1] from to
spread_pins [lrange $rx_pins $strip_count end] notch_h $from $to $south_v

set tx_pins [concat tx_valid tx_ready [bus tx_data 256] tx_sop tx_eop [bus tx_mty 5]]
spread_pins $tx_pins notch_v [expr {$notch_y + 20}] [expr {$side_y - 4}] $west_h

# SCAN FLOPS
source flow/scan_swap.tcl

# START AREA
# The 63% start is judged on the scan netlist's cell area, before taps and repair buffers.
set start_area 0.0
set unit [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set start_area [expr {$start_area + [$master getWidth] * [$master getHeight] / double($unit * $unit)}]
  }
}
set handle [open $out/1_floorplan.area.tcl w]
puts $handle [format "set start_cell_area %.1f" $start_area]
close $handle

write_db $out/1_floorplan.odb
