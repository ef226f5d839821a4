# Run with QT_QPA_PLATFORM=offscreen so that save_image renders without a display.
read_db $::env(PICTURE_DB)

save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_FILE)
