# Synthesis with the hierarchy kept

# Keep every module, with logic still optimised over the borders and then grouped into the modules
set_keep_hierarchy -all -across

# Build as the flat synthesis does
source tools/synth.tcl
