# layout picture
read_db $::env(LAYOUT_ODB)
save_image -width $::env(LAYOUT_WIDTH) $::env(LAYOUT_PNG)
