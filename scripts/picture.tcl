# Layout picture

source [file join [file dirname [info script]] .. flow settings.tcl]
set place_dir $::env(FLOW_PLACE_DIR)

# Read the placed design
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach cell $macro_cells {
  read_lef $platform_dir/lef/$cell.lef
}
read_def $place_dir/rfc_placed.def

# Draw macros, channels and pins without the supply mesh
puts "picture: writing $place_dir/rfc_placed.png"
save_image -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Misc/Scale bar} true} $place_dir/rfc_placed.png
