# Resend-hole stop on the routed partition (eco/10-rtl.patch)
#
# hole_marked stands by the ingress registers on the clock leaf of s_axis_tready's register, and
# hole_stop beside the loop's active register on that register's leaf. The base netlist has no
# single decode_enable net, because synthesis spreads the enable over several gates. In RTL, active
# is read by the decode enable, by its own hold and by decode_control's check for a stream that ends
# inside a code (decode_loop.sv, decode_control.sv). Synthesis forms the enable from active's QN
# directly (an OR of active's QN with the room and window terms, which repair may clone), and the
# hold and the end check from active through an inverter. So every gate that takes active's QN
# directly is moved to active's QN OR hole_stop, and the inverter's loads keep active as it is.
# The equivalence check of the ECO netlist against the changed RTL decides whether this reading of
# the netlist holds; the gate-level bench of the marked runs checks it in simulation.

set tvalid_loads [[port_net s_axis_tvalid] getITerms]
if {[llength $tvalid_loads] != 1} { error "eco: s_axis_tvalid has [llength $tvalid_loads] loads, not its port buffer alone" }
set tvalid_buffer [[lindex $tvalid_loads 0] getInst]
if {![string match BUF* [[$tvalid_buffer getMaster] getName]]} { error "eco: s_axis_tvalid drives no buffer" }
set tready_register [eco_find_inst {s_axis_tready$_SDFF_PP0_}]
set active_register [eco_find_inst {u_front.u_loop.active$_SDFFE_PP0P_}]
set tvalid [[$tvalid_buffer findITerm Y] getNet]
set tready_n [[$tready_register findITerm QN] getNet]
set active_n [[$active_register findITerm QN] getNet]

# the enable's pins: every input that takes active's QN straight, but the inverters, the scan input
# of the next flop on the chain and the register's own pins
set enable_pins {}
set enable_names {}
foreach load [$active_n getITerms] {
    set cell [$load getInst]
    if {[$load isOutputSignal] || $cell eq $active_register} continue
    if {[string match INV* [[$cell getMaster] getName]] || [[$load getMTerm] getName] eq "SI"} continue
    lappend enable_pins $load
    lappend enable_names "[$cell getName]/[[$load getMTerm] getName] ([[$cell getMaster] getName])"
}
if {![llength $enable_pins]} { error "eco: no gate takes active's QN directly, so the decode enable was not found" }
puts "eco: decode enable pins on active's QN: [join $enable_names {, }]"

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
