set platform $::env(PLATFORM_DIR)
set out $::env(FLOW_OUT)
set views $::env(VIEWS_OUT)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)

# ONE CORNER A SESSION
# With both corners loaded, the fast model took the slow corner's clock-to-output, which hides
# hold misses at the adapter's top level.
set letters [dict get {slow SS fast FF} $corner]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_256x256} {
  read_lef $platform/lef/$macro.lef
}
read_lef views/thermal_sensor.lef
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${letters}_nldm_2*.lib.gz] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${letters}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_256x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_liberty views/thermal_sensor_[string tolower $letters].lib
read_db $out/7_finish.odb

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/pheasant_iser.lef
}

# TIMING MODEL
# The driving cells of the block's own constraints are left out, because the top level drives
# the ports with its own cells and would otherwise count the buffer twice.
set source [open constraints/pheasant_iser.func.sdc]
set sdc [open $views/model_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $sdc $line
  }
}
close $source
close $sdc
set ::clock_tree_built 1
read_sdc $views/model_$corner.sdc
read_spef $out/final.spef
write_timing_model -library_name pheasant_iser_$corner -cell_name pheasant_iser $views/pheasant_iser_$corner.lib
puts "VIEWS: $corner timing model written"
