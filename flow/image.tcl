# Layout picture

# Read the views and the layout
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Draw the layout
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
puts "image: wrote $::env(IMAGE_PNG)"
