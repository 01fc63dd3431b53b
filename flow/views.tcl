set mode $::env(VIEW_MODE)
set letters $::env(VIEW_CORNER)
set views $::env(VIEWS_OUT)

# ONE CORNER A SESSION
# With several corners loaded, the fast model took the slow corner's clock-to-output, which hides
# hold misses at the adapter's top level.
set flow_corners [list [dict get {SS slow TT typical FF fast} $letters] $letters]
source flow/setup.tcl
read_db $out/7_finish.odb
read_spef $views/pheasant_iser_$letters.spef
set ::clock_tree_built 1

# CONSTRAINTS WITHOUT DRIVING CELLS
# The model would count the clock port's driving cell into every arc, and the top level drives the
# ports with its own cells.
set source [open constraints/pheasant_iser.$mode.sdc]
set model_sdc $views/timing/model.$mode.$letters.sdc
set sdc [open $model_sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $sdc $line
  }
}
close $source
close $sdc
read_sdc $model_sdc

# TIMING MODEL
write_timing_model -library_name pheasant_iser_${mode}_$letters -cell_name pheasant_iser $views/pheasant_iser_${mode}_$letters.lib
puts "VIEWS: $mode timing model at $letters written"
