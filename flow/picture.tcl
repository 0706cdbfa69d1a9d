set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(PICTURE_DEF)

# cells and macros, without the power grid, rows and taps
set options {}
foreach option {"Nets/Power" "Nets/Ground" "Rows/asap7sc7p5t" "Instances/Physical/Welltap" "Misc/Instances/Names" "Misc/Instances/Pins"} {
  lappend options -display_option [list $option false]
}
save_image -width 600 {*}$options $::env(PICTURE_PNG)
