# OUTLINE
# The side is the one free number: the 63% rule on the synthesized area sets it, and the macro columns bound it from below.
set side 294.0
set site_w 0.054
set row_h 0.27

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

set side_x [snap $side $site_w]
set side_y [snap $side $row_h]
set notch_w [snap [expr {0.4 * $side_x}] $site_w]
set notch_h [snap [expr {0.4 * $side_y}] $row_h]
set notch_x [expr {$side_x - $notch_w}]
set notch_y [expr {$side_y - $notch_h}]

# COLUMNS AND GAPS
# Facing columns share a 6 um routing gap closed to cells, or a channel of at least 14 um with rows.
set tc_x0 0.0
set tc_gap 6.0
set qc_x0 0.0
set qc_channel 14.04
set qc_top_gap 0.0
set trans_x0 [expr {$qc_x0 + 2 * 33.25 + $qc_channel}]
set trans_channel 6.0
set stg_channel 18.036

# Stacked macros stand apart by four rows, so that wires to a lower macro's top pins keep their
# spacing to the obstruction of the macro above.
set stack_gap 1.08

# ROUTING GAPS CLOSED TO CELLS
set blocked_boxes {}
for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {$tc_x0 + 16.72 + $pair * (2 * 16.72 + $tc_gap)}]
  lappend blocked_boxes [list $x [expr {$side_y - 84.0}] [expr {$x + $tc_gap}] $side_y]
}
for {set pair 0} {$pair < 2} {incr pair} {
  set x [expr {$trans_x0 + 16.72 + $pair * (2 * 16.72 + $trans_channel)}]
  lappend blocked_boxes [list $x 0 [expr {$x + $trans_channel}] [expr {4 * 42.0 + 3 * $stack_gap}]]
}

# PIN STRETCHES
set sgl_east [expr {$trans_x0 - 2}]
set aw_west [expr {$trans_x0 + 4 * 16.72 + 2 * $trans_channel + 2}]
set w_overhang 12.0

# rx_ pins stand over the two mouths that the STG pair leaves under the notch, the strip west of it
# and its channel, never over its macros, whose tops are 7 um from the notch edge. They start
# 4 um east of the inner corner, where the tx_ pins are 20 um away up the vertical edge. The
# channel, which also takes the STG pins, gets no more rx_ pins than it had in the first layout.
set stg_x0 [expr {$side_x - 2 * 33.25 - $stg_channel}]
set rx_channel_pins 50
set rx_stretches [list [list [expr {$notch_x + 4}] [expr {$stg_x0 - 1}]] [list [expr {$stg_x0 + 33.25 + 1}] [expr {$stg_x0 + 33.25 + $stg_channel - 1}]]]
