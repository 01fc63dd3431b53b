set out $::env(FLOW_OUT)
set views $::env(VIEWS_OUT)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
read_db $out/7_finish.odb

# VIA RESISTANCE
# The extraction rules carry no via resistance, so the cut layers take the kit's figures (kohm per cut), as sign-off does.
set handle [open $platform/setRC.tcl]
set cuts 0
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
    incr cuts
  }
}
close $handle
if {$cuts == 0} {
  error "no via resistance found in $platform/setRC.tcl"
}

# EXTRACTION
# The kit has one rule set, so the slow, typical and fast corners of sign-off read the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach letters {SS TT FF} {
  write_spef $views/pheasant_iser_$letters.spef
}
puts "VIEWS: parasitics of $cuts via layers and every net written for SS, TT and FF"
