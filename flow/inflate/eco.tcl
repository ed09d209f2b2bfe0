# Resend-hole stop on the routed partition (eco/10-rtl.patch)
#
# hole_marked stands by the ingress registers on the clock leaf of s_axis_tready's register, and
# hole_stop beside the loop's active register on that register's leaf. The base netlist has no
# single decode_enable net, because synthesis spread the enable over several gates. The one gate
# that forms active AND room for all of them is the AND3 behind active's inverter, so its input
# from active becomes NOR2(active's QN, hole_stop), which leaves the loop's depth as it was.

set tvalid_loads [[port_net s_axis_tvalid] getITerms]
if {[llength $tvalid_loads] != 1} { error "eco: s_axis_tvalid has [llength $tvalid_loads] loads, not its port buffer alone" }
set tvalid_buffer [[lindex $tvalid_loads 0] getInst]
if {![string match BUF* [[$tvalid_buffer getMaster] getName]]} { error "eco: s_axis_tvalid drives no buffer" }
set tready_register [eco_find_inst {s_axis_tready$_SDFF_PP0_}]
set active_register [eco_find_inst {u_front.u_loop.active$_SDFFE_PP0P_}]
set tvalid [[$tvalid_buffer findITerm Y] getNet]
set tready_n [[$tready_register findITerm QN] getNet]
set active_n [[$active_register findITerm QN] getNet]

# the enable gate: the AND3 that takes active through one inverter at its input A
set enable_gates {}
foreach load [$active_n getITerms] {
    set inverter [$load getInst]
    if {[$load isOutputSignal] || ![string match INV* [[$inverter getMaster] getName]]} continue
    foreach gate_pin [[[$inverter findITerm Y] getNet] getITerms] {
        set gate [$gate_pin getInst]
        if {[string match AND3* [[$gate getMaster] getName]] && [[$gate_pin getMTerm] getName] eq "A"} {
            lappend enable_gates $gate
        }
    }
}
if {[llength $enable_gates] != 1} {
    error "eco: [llength $enable_gates] AND3 gates take active through an inverter, not one"
}
set enable_gate [lindex $enable_gates 0]

# Where synthesis also takes active's QN straight into other gates, part of the decode enable may
# bypass the AND3, and a stop on its input would not hold the loop. The gate-level bench showed
# exactly that on one synthesis, so such a netlist is refused.
set other_loads {}
foreach load [$active_n getITerms] {
    set cell [$load getInst]
    if {[$load isOutputSignal] || $cell eq $active_register} continue
    if {[string match INV* [[$cell getMaster] getName]] || [[$load getMTerm] getName] eq "SI"} continue
    lappend other_loads "[$cell getName] ([[$cell getMaster] getName])"
}
if {[llength $other_loads]} {
    error "eco: active's QN also feeds [join $other_loads {, }], so the decode enable is not formed by the AND3 alone"
}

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

# decode_enable: active AND NOT hole_stop into the enable gate
set stop_q [eco_gate hole_stop_drive INVx1_ASAP7_75t_R $near_loop [list A [[$stop findITerm QN] getNet]]]
set gate [eco_gate hole_enable NOR2x1_ASAP7_75t_R [inst_center $enable_gate] \
    [list A $active_n B [[$stop_q findITerm Y] getNet]]]
eco_reconnect [$enable_gate findITerm A] [[$gate findITerm Y] getNet]
