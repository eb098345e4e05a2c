# Layout picture

set platform $::env(PLATFORM_DIR)
set def $::env(PICTURE_DEF)
set png $::env(PICTURE_PNG)

# Read the views and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x256} { read_lef $platform/lef/$macro.lef }
foreach lef [split [expr {[info exists ::env(PICTURE_LEFS)] ? $::env(PICTURE_LEFS) : ""}]] {
  if {$lef ne ""} { read_lef $lef }
}
read_def $def

# Write a picture about 800 pixels wide, cells and macros without the power grid
# A wide block is drawn at 0.2 um a pixel all the same, because the viewer leaves out
# cells smaller than about a pixel. PICTURE_WIDTH sets the width of a thumbnail instead.
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set resolution [expr {min($width / 800.0, 0.2)}]
if {[info exists ::env(PICTURE_WIDTH)]} { set resolution [expr {$width / double($::env(PICTURE_WIDTH))}] }
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $png
