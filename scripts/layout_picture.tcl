# Run with QT_QPA_PLATFORM=offscreen so that save_image renders without a display.
# PICTURE_AREA (x0 y0 x1 y1 in um), if set, draws that part of the layout alone.
read_db $::env(PICTURE_DB)

set area {}
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
  set area [list -area $::env(PICTURE_AREA)]
}
save_image -width $::env(PICTURE_WIDTH) {*}$area \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_FILE)
