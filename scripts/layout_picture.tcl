# Layout picture

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(PICTURE_DEF)
set image_file $::env(PICTURE_IMAGE)

# Read the views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x32} {
  read_lef $platform_dir/lef/$macro.lef
}
puts "Picture: reading $def_file"
read_def $def_file

# Draw cells, macros and pins without the supply grid
# PICTURE_SIGNALS=0 leaves the signal wires out as well, for a small picture.
set signal_option {}
if {[info exists ::env(PICTURE_SIGNALS)] && $::env(PICTURE_SIGNALS) == 0} {
  set signal_option [list -display_option {Nets/Signal false} -display_option {Nets/Clock false}]
}
set die [[ord::get_db_block] getDieArea]
set width [expr {[$die dx] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
save_image -resolution [expr {$width / 1600.0}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} -display_option {Misc/Scale\ bar true} {*}$signal_option $image_file
puts "Picture: wrote $image_file"
