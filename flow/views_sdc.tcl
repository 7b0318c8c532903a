# Hand-off constraints of one mode

source flow/common.tcl
source flow/closing.tcl
source flow/$::env(LEVEL)/setup.tcl

# Read the signed-off layout at every corner
# The port budgets count from the register nearest the mean clock arrival, and with all three corners loaded that
# register is chosen for all of them at once, so one file serves every corner.
set mode $::env(MODE)
set layout $::env(LAYOUT_NAME)
define_corners slow fast typical
foreach corner {slow fast typical} {
    read_liberty -corner $corner [dict get $::cell_libs $corner]
    foreach lib [dict get $::macro_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
read_db $build/$layout.odb
set_wire_model
read_spef $build/$layout.spef

# Read the mode's constraints as sign-off does, behind the built tree
set ::clock_tree_built 1
read_constraints constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]

# Write them out resolved
# The written file holds the clocks, budgets with their reference pins, case analysis, derates and exceptions as
# plain commands, so that it reads without the helper that the sources call.
set out $::env(SDC_OUT)
write_sdc -digits 6 $out

# Drop the library name from the driving cells
# The writer names the first corner's cell library in every set_driving_cell, which a session of another corner
# does not hold, so the cell is left to be found in whichever library is loaded.
set channel [open $out]
set text [read $channel]
close $channel
set dropped [regsub -all -- {-library \S+ (-lib_cell)} $text {\1} text]
set channel [open $out w]
puts -nonewline $channel $text
close $channel
puts "flow: wrote $out for mode $mode from $layout, library name dropped from $dropped driving cells"
