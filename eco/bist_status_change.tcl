# BIST status handshake in spare cells

set block [ord::get_db_block]

# Cell driving the net on a pin, of the expected kind
proc driver_cell {inst pin kind} {
    set net [[$inst findITerm $pin] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $kind} {
        error "ECO: [$inst getName]/$pin is not driven by $kind"
    }
    return [$driver getInst]
}

proc find_cell {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no cell $name"
    }
    return $inst
}

# Find the publish strobe and its gate
# The toggle register takes its own output XOR publish. publish is an OAI gate whose B1 input is the state decode,
# driven through a buffer by an inverter, so the inverter's input is that decode inverted.
set toggle [find_cell {u_mbist_ctrl.status_toggle$_DFFE_PP0P_}]
set seen [find_cell {u_tap.status_seen$_DFFE_PP0P_}]
set toggle_xor [driver_cell $toggle D sg13g2_xor2_1]
if {[[$toggle_xor findITerm A] getNet] ne [[$toggle findITerm Q] getNet]} {
    error "ECO: the XOR before [$toggle getName] does not take its output"
}
set publish_gate [driver_cell $toggle_xor B sg13g2_o21ai_1]
set decode_buffer [driver_cell $publish_gate B1 sg13g2_buf_1]
set decode_inverter [driver_cell $decode_buffer A sg13g2_inv_1]
set decode_n net:[[[$decode_inverter findITerm A] getNet] getName]
set publish net:[[[$publish_gate findITerm Y] getNet] getName]
set toggle_q net:[[[$toggle findITerm Q] getNet] getName]

# Reset of a new flop: a branch of the core reset tree with room for one more load
# Every u_mbist_ctrl register takes the synchronized core reset through buffers, so any branch serves, and the
# one whose loads lie nearest the spare, still below the fanout limit of 8, is taken.
proc core_reset_branch {spare_name} {
    set block [ord::get_db_block]
    set spare [$block findInst $spare_name]
    lassign [$spare getLocation] x0 y0
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
        if {![string match {u_mbist_ctrl.*} [$inst getName]]} continue
        set iterm [$inst findITerm RESET_B]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$loads >= 8} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "ECO: no branch of the core reset has room for another load"
    }
    return net:[$best getName]
}
puts "flow: publish is [lindex [split $publish :] 1] from [$publish_gate getName], its decode inverted on [lindex [split $decode_n :] 1]"

# Take the cells in the order of the longest path
# The path runs from the toggle through the comparison, the flip and the widened decode into the owed register,
# so the owed register and the gates next to the publish strobe take the nearest spares, and the synchronizer's
# second stage takes its first stage beside it.
set near [$publish_gate getName]
eco_cell sg13g2_sdfrbpq_1 status_owed $near [list D new:eco_owed_next Q new:eco_owed]
eco_cell sg13g2_sdfrbpq_1 seen_stage2 $near [list D new:eco_seen_stage1 Q new:eco_seen_level]
eco_cell sg13g2_sdfrbpq_1 seen_stage1 [dict get $::eco_cells seen_stage2] [list D pin:[$seen getName]/Q Q new:eco_seen_stage1]
foreach label {seen_stage1 seen_stage2 status_owed} {
    set spare [dict get $::eco_cells $label]
    eco_rewire $spare RESET_B [core_reset_branch $spare]
}

# Flip the toggle once an update is owed and the TAP has taken the last move
eco_cell sg13g2_nor2_1 flip [$toggle_xor getName] [list A new:eco_differ B new:eco_owed_n Y new:eco_flip]
eco_rewire [$toggle_xor getName] B new:eco_flip
eco_cell sg13g2_nand2_1 differ [dict get $::eco_cells flip] [list A new:eco_differ_b B new:eco_differ_c Y new:eco_differ]
eco_cell sg13g2_nand2_1 differ_a $near [list A $toggle_q B new:eco_seen_level Y new:eco_differ_a]
eco_cell sg13g2_nand2_1 differ_b $near [list A $toggle_q B new:eco_differ_a Y new:eco_differ_b]
eco_cell sg13g2_nand2_1 differ_c $near [list A new:eco_seen_level B new:eco_differ_a Y new:eco_differ_c]

# Widen publish by the flip, which the state decode carries into the OAI gate
eco_cell sg13g2_nor2_1 decode_flip $near [list A $decode_n B new:eco_flip Y new:eco_decode]
eco_rewire [$publish_gate getName] B1 new:eco_decode

# Owe each publish until its flip
set owed [dict get $::eco_cells status_owed]
eco_cell sg13g2_nor2_1 idle $near [list A $publish B new:eco_owed Y new:eco_idle]
eco_cell sg13g2_nor2_1 owed_next $owed [list A new:eco_flip B new:eco_idle Y new:eco_owed_next]
eco_cell sg13g2_nor2_1 owed_n $owed [list A new:eco_owed B new:eco_owed Y new:eco_owed_n]

# Reload the gap on a flip in every bit of publish_wait
# Synthesis left a bit that toggles its register on publish, which loads the gap only because publish comes with
# the count at zero. A flip can come at any count, so such a bit's own output is forced on its way into the toggling
# gate during a flip, which then loads the bit as a publish does. The forcing sits on the register's output, which
# is early in the cycle, and keeps the publish path as it was.
set bit 0
foreach inst [$block getInsts] {
    if {![string match {u_mbist_ctrl.publish_wait*} [$inst getName]]} continue
    set driver [[[$inst findITerm D] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set gate [$driver getInst]
    set kind [[$gate getMaster] getName]
    if {$kind ni {sg13g2_xnor2_1 sg13g2_xor2_1}} continue
    set q [[$inst findITerm Q] getNet]
    set pin [expr {[[$gate findITerm A] getNet] eq $q ? "A" : ([[$gate findITerm B] getNet] eq $q ? "B" : "")}]
    if {$pin eq ""} continue
    set q_net net:[$q getName]
    if {$kind eq "sg13g2_xnor2_1"} {
        eco_cell sg13g2_nor2_1 wait_${bit}_low [$inst getName] [list A $q_net B new:eco_flip Y new:eco_wait_${bit}_low]
        eco_cell sg13g2_nor2_1 wait_${bit}_forced [$inst getName] [list A new:eco_wait_${bit}_low B new:eco_wait_${bit}_low Y new:eco_wait_${bit}_forced]
    } else {
        eco_cell sg13g2_nor2_1 wait_${bit}_inverse [$inst getName] [list A $q_net B $q_net Y new:eco_wait_${bit}_inverse]
        eco_cell sg13g2_nor2_1 wait_${bit}_forced [$inst getName] [list A new:eco_wait_${bit}_inverse B new:eco_flip Y new:eco_wait_${bit}_forced]
    }
    eco_rewire [$gate getName] $pin new:eco_wait_${bit}_forced
    incr bit
}
puts "flow: $bit bits of publish_wait forced during a flip"
