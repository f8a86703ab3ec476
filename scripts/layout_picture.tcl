# LAYOUT
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# PICTURE
# The supply grid covers the whole core, so its nets are hidden and the cells and macros show.
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power 0} -display_option {Nets/Ground 0} $::env(PICTURE_OUT)
