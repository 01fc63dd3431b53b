# Usage: make hold-probe (reads the ECO stage's database and extraction under FLOW_OUT)
#
# For each hold cell of the routed ECO database: the worst hold slack through its output at SS, TT
# and FF on the stage's extraction, and its own delay on that path. It counts the cells whose slack
# exceeds their own delay by at least 8 ps at every corner, each taken alone, and writes the table
# to hold_probe.tsv beside the database. Run trim-probe read the layout of signoff-11 so.
set flow_corners {slow SS typical TT fast FF}
source flow/setup.tcl
source flow/timing_setup.tcl
read_db $out/6_eco.odb
set ::clock_tree_built 1
read_sdc constraints/pheasant_iser.func.sdc
load_rc
set_layers
set_wire_rc -clock -layer M5
read_parasitics $out/6_eco.spef
report_timing_summary "hold probe"

set floor 8.0
set cells 0
set spare 0
set untimed 0
set table [open $out/hold_probe.tsv w]
puts $table "cell\tmaster\tslack_SS\tdelay_SS\tslack_TT\tdelay_TT\tslack_FF\tdelay_FF"
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match hold* $name]} {
    continue
  }
  incr cells
  set row [list $name [[$inst getMaster] getName]]
  set least ""
  foreach corner {slow typical fast} {
    set path_ends [find_timing_paths -through [get_pins $name/Y] -path_delay min -corner $corner -group_path_count 1]
    set slack ""
    set delay ""
    if {[llength $path_ends]} {
      set path_end [lindex $path_ends 0]
      set slack [get_property $path_end slack]
      foreach point [get_property $path_end points] {
        set pin [get_full_name [get_property $point pin]]
        if {$pin eq "$name/A"} {
          set arrival_a [get_property $point arrival]
        } elseif {$pin eq "$name/Y"} {
          set delay [expr {[get_property $point arrival] - $arrival_a}]
        }
      }
    }
    if {$slack eq "" || $delay eq ""} {
      set least untimed
    } elseif {$least ne "untimed" && ($least eq "" || $slack - $delay < $least)} {
      set least [expr {$slack - $delay}]
    }
    lappend row [expr {$slack eq "" ? "-" : [format %.2f $slack]}] [expr {$delay eq "" ? "-" : [format %.2f $delay]}]
  }
  puts $table [join $row \t]
  if {$least eq "untimed"} {
    incr untimed
  } elseif {$least >= $floor} {
    incr spare
  }
}
close $table
puts [format "HOLD PROBE: %d hold cells, %d each with at least %.0f ps of hold slack beyond its own delay at every corner, %d untimed" $cells $spare $floor $untimed]
