# Layout picture of a placed frc

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x28 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Show cells, macros, pins and blockages; hide the supply straps, which cover the die
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/V8" visible false
gui::set_display_controls "Layers/M1" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
save_image -width 1200 $::env(PICTURE_PNG)
