set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_256x256} {
  read_lef $platform/lef/$macro.lef
}
read_lef views/thermal_sensor.lef
read_def $::env(EXTRACT_DEF)

# VIA RESISTANCE
# The kit's LEF gives the cut layers no resistance. They take the platform's values for estimates
# (in kohm there), as sign-off's extraction does.
set handle [open $platform/setRC.tcl]
foreach {line layer kohm} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $handle]] {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
}
close $handle

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
