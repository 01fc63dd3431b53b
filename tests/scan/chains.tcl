set chains 16

proc usage {} {
  puts stderr "usage: tclsh chains.tcl trace NETLIST LENGTHS.svh | swap NETLIST SWAPPED.v | table NETLIST ORDER.tsv"
  exit 2
}

if {[llength $argv] != 3} {
  usage
}
lassign $argv command netlist output

# NETLIST STATEMENTS
set handle [open $netlist]
set text [read $handle]
close $handle
regsub -all {//[^\n]*} $text {} text
set statements [split $text ";"]

proc net_name {expression} {
  set expression [string trim $expression]
  if {[string index $expression 0] eq "\\"} {
    set expression [string range $expression 1 end]
  }
  return $expression
}

# Flops, buffers and inverters by the nets on their pins; assigns join two names of one net.
set flops {}
array set si_loads {}
array set qn_net {}
array set si_net {}
array set si_statement {}
array set chain_cells {}
array set alias {}

proc join_names {a b} {
  lappend ::alias($a) $b
  lappend ::alias($b) $a
}

set index 0
foreach statement $statements {
  if {[regexp {^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*$} $statement -> left right]} {
    join_names [net_name $left] [net_name $right]
  } elseif {[regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement -> master instance pins]} {
    set pin_nets {}
    set pin_text {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $pins] {
      dict set pin_nets $pin [net_name $net]
      dict set pin_text $pin $net
    }
    if {[regexp {^SDFH} $master] && ![string match spare_* $instance]} {
      set instance [net_name $instance]
      lappend flops $instance
      set qn_net($instance) [dict get $pin_nets QN]
      set si_net($instance) [dict get $pin_text SI]
      set si_statement($instance) $index
      lappend si_loads([dict get $pin_nets SI]) $instance
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master kind] && [dict exists $pin_nets A] && [dict exists $pin_nets Y]} {
      lappend chain_cells([dict get $pin_nets A]) [list [dict get $pin_nets Y] [string match *INV $kind]]
    }
  }
  incr index
}

# Nets reached from a net through assigns, buffers and inverters, each with its inversion.
proc fanout {net} {
  set reached [list [list $net 0]]
  set seen [dict create $net 1]
  for {set at 0} {$at < [llength $reached]} {incr at} {
    lassign [lindex $reached $at] current inverted
    set next {}
    if {[info exists ::alias($current)]} {
      foreach other $::alias($current) {
        lappend next [list $other $inverted]
      }
    }
    if {[info exists ::chain_cells($current)]} {
      foreach cell $::chain_cells($current) {
        lassign $cell output inverts
        lappend next [list $output [expr {$inverted ^ $inverts}]]
      }
    }
    foreach item $next {
      if {![dict exists $seen [lindex $item 0]]} {
        dict set seen [lindex $item 0] 1
        lappend reached $item
      }
    }
  }
  return $reached
}

# CHAIN TRACE
proc trace_chain {index} {
  set net "scan_in\[$index\]"
  set length 0
  set inversions 0
  set visited [dict create]
  set order {}
  while 1 {
    set next {}
    set out_inverted -1
    foreach item [fanout $net] {
      lassign $item reached inverted
      if {[info exists ::si_loads($reached)]} {
        foreach flop $::si_loads($reached) {
          lappend next [list $flop $inverted]
        }
      }
      if {$reached eq "scan_out\[$index\]"} {
        set out_inverted $inverted
      }
    }
    if {[llength $next] > 1} {
      error "chain $index forks after $length flops into [llength $next] scan inputs"
    }
    if {[llength $next] == 0} {
      if {$out_inverted < 0} {
        error "chain $index stops after $length flops without reaching scan_out\[$index\]"
      }
      set inversions [expr {$inversions + $out_inverted}]
      break
    }
    lassign [lindex $next 0] flop inverted
    if {[dict exists $visited $flop]} {
      error "chain $index loops back to $flop"
    }
    dict set visited $flop 1
    incr length
    lappend order [list $flop [expr {($inversions + $inverted) % 2}]]
    set inversions [expr {$inversions + $inverted + 1}]
    set net $::qn_net($flop)
  }
  return [list $length [expr {$inversions % 2}] [dict keys $visited] $order]
}

switch $command {
  trace {
    set lengths {}
    set inverts {}
    set on_chain 0
    for {set index 0} {$index < $chains} {incr index} {
      lassign [trace_chain $index] length inverted members
      lappend lengths $length
      lappend inverts $inverted
      incr on_chain $length
      puts "SCAN: chain $index has $length flops, [expr {$inverted ? {inverting} : {not inverting}}]"
    }
    if {$on_chain != [llength $flops]} {
      error "chains hold $on_chain of [llength $flops] scan flops"
    }
    puts "SCAN: $on_chain scan flops on $chains chains"
    set handle [open $output w]
    puts $handle "localparam int CHAIN_LENGTH \[$chains\] = '{[join $lengths {, }]};"
    puts $handle "localparam bit CHAIN_INVERTS \[$chains\] = '{[join $inverts {, }]};"
    close $handle
  }
  swap {
    # The flop a quarter down chain 0 and the one half way down chain 1 trade scan inputs.
    set members [lindex [trace_chain 0] 2]
    set first [lindex $members [expr {[llength $members] / 4}]]
    set members [lindex [trace_chain 1] 2]
    set second [lindex $members [expr {[llength $members] / 2}]]
    foreach {flop other} [list $first $second $second $first] {
      set new $si_net($other)
      set statement [lindex $statements $si_statement($flop)]
      if {![regexp -indices {\.SI\s*\([^()]*\)} $statement span]} {
        error "no scan input found on $flop"
      }
      set statement [string replace $statement {*}$span ".SI($new )"]
      lset statements $si_statement($flop) $statement
      puts "SCAN: $flop now shifts from $new"
    }
    set handle [open $output w]
    puts -nonewline $handle [join $statements ";"]
    close $handle
  }
  table {
    # Chain order for the test team: one row per flop from scan_in to scan_out, with the polarity
    # of its scan input against the chain's scan_in.
    set clocks [list clk clk clk clk clk clk clk clk clk clk clk clk clk clk apb_pclk ts_clk]
    set handle [open $output w]
    puts $handle "# Scan chains of [file tail $netlist], traced by tests/scan/chains.tcl; generated, do not edit."
    puts $handle "# Shift with scan_en = 1 and test_mode = 1. Every scan flop is SDFH, whose scan output is QN."
    puts $handle "chain\tclock\tscan_in\tscan_out\tposition\tinstance\tinverted_at_scan_input"
    set on_chain 0
    for {set index 0} {$index < $chains} {incr index} {
      lassign [trace_chain $index] length inverted members order
      set position 0
      foreach item $order {
        lassign $item flop parity
        puts $handle "$index\t[lindex $clocks $index]\tscan_in\[$index\]\tscan_out\[$index\]\t$position\t$flop\t$parity"
        incr position
      }
      incr on_chain $length
      puts "SCAN: chain $index on [lindex $clocks $index] has $length flops, [expr {$inverted ? {inverting} : {not inverting}}] at scan_out\[$index\]"
    }
    close $handle
    if {$on_chain != [llength $flops]} {
      error "chains hold $on_chain of [llength $flops] scan flops"
    }
    puts "SCAN: $on_chain scan flops on $chains chains"
  }
  default {
    usage
  }
}
