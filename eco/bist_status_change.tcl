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
set core_reset pin:[$toggle getName]/RESET_B
set near [$publish_gate getName]
puts "flow: publish is [lindex [split $publish :] 1] from [$publish_gate getName], its decode inverted on [lindex [split $decode_n :] 1]"

# Synchronize the TAP's last capture into the core
eco_cell sg13g2_sdfrbpq_1 seen_stage1 $near [list D pin:[$seen getName]/Q RESET_B $core_reset Q new:eco_seen_stage1]
eco_cell sg13g2_sdfrbpq_1 seen_stage2 $near [list D new:eco_seen_stage1 RESET_B $core_reset Q new:eco_seen_level]
eco_cell sg13g2_sdfrbpq_1 status_owed $near [list D new:eco_owed_next RESET_B $core_reset Q new:eco_owed]

# Widen publish by the flip, which the state decode carries into the OAI gate
eco_cell sg13g2_nor2_1 decode_flip $near [list A $decode_n B new:eco_flip Y new:eco_decode]
eco_rewire [$publish_gate getName] B1 new:eco_decode

# Flip the toggle once an update is owed and the TAP has taken the last move
eco_cell sg13g2_nand2_1 differ_a $near [list A $toggle_q B new:eco_seen_level Y new:eco_differ_a]
eco_cell sg13g2_nand2_1 differ_b $near [list A $toggle_q B new:eco_differ_a Y new:eco_differ_b]
eco_cell sg13g2_nand2_1 differ_c $near [list A new:eco_seen_level B new:eco_differ_a Y new:eco_differ_c]
eco_cell sg13g2_nand2_1 differ $near [list A new:eco_differ_b B new:eco_differ_c Y new:eco_differ]
eco_cell sg13g2_nor2_1 owed_n $near [list A new:eco_owed B new:eco_owed Y new:eco_owed_n]
eco_cell sg13g2_nor2_1 flip $near [list A new:eco_differ B new:eco_owed_n Y new:eco_flip]
eco_rewire [$toggle_xor getName] B new:eco_flip

# Owe each publish until its flip
eco_cell sg13g2_nor2_1 idle $near [list A $publish B new:eco_owed Y new:eco_idle]
eco_cell sg13g2_nor2_1 owed_next $near [list A new:eco_flip B new:eco_idle Y new:eco_owed_next]
