# Layout picture

source [file join [file dirname [info script]] .. flow settings.tcl]
set place_dir $::env(FLOW_PLACE_DIR)

# The placed design by default; PICTURE_DEF and PICTURE_OUT name another layout and its picture, PICTURE_WIDTH
# its width in pixels
set picture_def $place_dir/rfc_placed.def
set picture_out $place_dir/rfc_placed.png
if {[info exists ::env(PICTURE_DEF)]} {
  set picture_def $::env(PICTURE_DEF)
  set picture_out $::env(PICTURE_OUT)
}
set picture_width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1400}]

# Read the layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach cell $macro_cells {
  read_lef $platform_dir/lef/$cell.lef
}
read_def $picture_def

# Draw macros, channels and pins without the supply mesh
puts "picture: writing $picture_out"
save_image -width $picture_width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Misc/Scale bar} true} $picture_out
