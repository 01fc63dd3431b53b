set platform $::env(PLATFORM_DIR)
set out $::env(FLOW_OUT)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_256x256} {
  read_lef $platform/lef/$macro.lef
}
read_lef views/thermal_sensor.lef
read_def $out/final.def

# PICTURE
# Signal and supply wiring and fillers are hidden, which leaves the macros, the sensor and the
# clock trees, and keeps the picture small.
save_image -width 720 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/*} false} \
  $::env(LAYOUT_IMAGE)
