# Resend-hole stop on the routed partition (eco/10-rtl.patch)
#
# hole_marked stands by the ingress registers on the clock leaf of s_axis_tready's register, and
# hole_stop beside the loop's active register on that register's leaf. The base netlist has no
# single decode_enable net, because synthesis spreads the enable over several gates. In RTL, active
# is read by the decode enable, by its own hold and by decode_control's check for a stream that ends
# inside a code (decode_loop.sv, decode_control.sv). Which gate on active's QN serves which of these
# differs from one synthesis to the next (an inverter in front of the hold and the end check in one,
# the end check straight from QN in another), so each load is judged by the registers that its
# logic reaches. A gate whose logic reaches only decode_control's registers and active itself keeps
# active. One whose logic reaches other registers (the decode enable also ends active, at the end
# of a block) is part of the enable and moves to active's QN OR hole_stop. A gate that reaches both
# decode_control and other registers stops the stage. The equivalence check of the ECO netlist
# against the changed RTL decides whether this reading of the netlist holds; the gate-level bench of
# the marked runs checks it in simulation.

set tvalid_loads [[port_net s_axis_tvalid] getITerms]
if {[llength $tvalid_loads] != 1} { error "eco: s_axis_tvalid has [llength $tvalid_loads] loads, not its port buffer alone" }
set tvalid_buffer [[lindex $tvalid_loads 0] getInst]
if {![string match BUF* [[$tvalid_buffer getMaster] getName]]} { error "eco: s_axis_tvalid drives no buffer" }
set tready_register [eco_find_inst {s_axis_tready$_SDFF_PP0_}]
set active_register [eco_find_inst {u_front.u_loop.active$_SDFFE_PP0P_}]
set tvalid [[$tvalid_buffer findITerm Y] getNet]
set tready_n [[$tready_register findITerm QN] getNet]
set active_n [[$active_register findITerm QN] getNet]

# registers and macros that a cell's logic reaches, through every gate up to the first register
proc registers_reached {start} {
    set seen [dict create]
    set queue [list $start]
    set found {}
    while {[llength $queue]} {
        set queue [lassign $queue inst]
        foreach out [$inst getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
            foreach load [[$out getNet] getITerms] {
                if {[$load isOutputSignal]} continue
                set cell [$load getInst]
                if {[dict exists $seen $cell]} continue
                dict set seen $cell 1
                if {[regexp {^(SDF|DFF|ICG|fakeram)} [[$cell getMaster] getName]]} {
                    lappend found $cell
                } else {
                    lappend queue $cell
                }
            }
        }
    }
    return $found
}

# the enable's pins: every load of active's QN whose logic reaches registers other than
# decode_control's and active, but the scan input of the next flop on the chain
set enable_pins {}
set enable_names {}
set kept_names {}
foreach load [$active_n getITerms] {
    set cell [$load getInst]
    if {[$load isOutputSignal] || $cell eq $active_register || [[$load getMTerm] getName] eq "SI"} continue
    set name "[$cell getName]/[[$load getMTerm] getName] ([[$cell getMaster] getName])"
    set enable_side 0
    set active_side 0
    set control_side 0
    foreach register [registers_reached $cell] {
        if {$register eq $active_register} {
            incr active_side
        } elseif {[string match {u_front.u_control.*} [$register getName]]} {
            incr control_side
        } else {
            incr enable_side
        }
    }
    if {$enable_side && $control_side} {
        error "eco: $name reaches $enable_side registers of the decode enable and $control_side of decode_control"
    }
    incr active_side $control_side
    if {$enable_side} {
        lappend enable_pins $load
        lappend enable_names "$name, $enable_side registers"
    } else {
        lappend kept_names "$name, $active_side registers"
    }
}
if {![llength $enable_pins]} { error "eco: no load of active's QN reaches the decode enable's registers alone" }
puts "eco: decode enable pins on active's QN: [join $enable_names {; }]"
puts "eco: loads that keep active: [join $kept_names {; }]"

# tuser[1] gets its port buffer
set user [port_net {s_axis_tuser[1]}]
if {[llength [$user getITerms]] != 0} { error "eco: s_axis_tuser\[1\] already has loads" }
set user_pin [[$block findBTerm {s_axis_tuser[1]}] getBBox]
set user_buffer [eco_gate hole_user_input BUFx4_ASAP7_75t_R \
    [list [expr {[$user_pin xMin] - [dbu 1.5]}] [$user_pin yMin]] [list A $user]]
set user_buffered [[$user_buffer findITerm Y] getNet]

# hole_marked, next to the ingress registers:
# D = rst_n & (tvalid & tuser[1] & (tready | hole_marked) | !tvalid & hole_marked)
lassign [inst_center $tvalid_buffer] tvalid_x tvalid_y
lassign [inst_center $tready_register] tready_x tready_y
set near_ingress [list [expr {($tvalid_x + $tready_x) / 2}] [expr {($tvalid_y + $tready_y) / 2}]]
set marked [eco_register {hole_marked$_SDFFE_PP0P_} $tready_register $near_ingress]
set marked_n [[$marked findITerm QN] getNet]

set take [eco_gate hole_take NAND2x1_ASAP7_75t_R $near_ingress [list A $tready_n B $marked_n]]
set mark [eco_gate hole_mark AND3x1_ASAP7_75t_R $near_ingress \
    [list A $tvalid B $user_buffered C [[$take findITerm Y] getNet]]]
set hold [eco_gate hole_hold NOR2x1_ASAP7_75t_R $near_ingress [list A $tvalid B $marked_n]]
eco_gate hole_marked_next OA21x2_ASAP7_75t_R $near_ingress \
    [list A1 [[$mark findITerm Y] getNet] A2 [[$hold findITerm Y] getNet] \
         B [eco_reset_net $near_ingress] Y [[$marked findITerm D] getNet]]

# hole_stop beside the loop, one cycle later
set near_loop [inst_center $active_register]
set marked_q [eco_gate hole_marked_drive INVx2_ASAP7_75t_R $near_ingress [list A $marked_n]]
set stop [eco_register {u_front.u_loop.hole_stop$_SDFF_PP0_} $active_register $near_loop]
eco_gate hole_stop_next AND2x2_ASAP7_75t_R $near_loop \
    [list A [[$marked_q findITerm Y] getNet] B [eco_reset_net $near_loop] Y [[$stop findITerm D] getNet]]

# decode_enable: each of its pins on active's QN now reads active's QN OR hole_stop
set stop_q [eco_gate hole_stop_drive INVx1_ASAP7_75t_R $near_loop [list A [[$stop findITerm QN] getNet]]]
lassign [inst_center [[lindex $enable_pins 0] getInst]] enable_x enable_y
set gate [eco_gate hole_enable OR2x2_ASAP7_75t_R [list $enable_x $enable_y] \
    [list A $active_n B [[$stop_q findITerm Y] getNet]]]
foreach pin $enable_pins {
    eco_reconnect $pin [[$gate findITerm Y] getNet]
}
