# Settings of the feed merger top; flow/README.rst derives the outline

# views: the partition's abstract comes from its own run
set macro_masters {fakeram_256x128 fakeram7_256x256}
set block_abstract $::env(FLOW_BLOCK_ABSTRACT)
set block_views [list inflate [dict create \
    lef $block_abstract/inflate.lef \
    slow $block_abstract/inflate_slow.lib \
    typical $block_abstract/inflate_typical.lib \
    fast $block_abstract/inflate_fast.lib \
    gds [file dirname $block_abstract]/final/inflate.gds]]

# outline: the partitions' size comes from their abstract, the rest from these
set channel 10.8
set edge_margin 1.08

# partitions: the west arm from its tip down, then the south arm; none needs a mirror, because
# every copy has the notch to its east (or north-east) and the merger or bay to its west
set arm_partitions {u_inflate0 u_inflate1 u_inflate2}
set south_partition u_inflate3
set partition_orientation {u_inflate0 R0 u_inflate1 R0 u_inflate2 R0 u_inflate3 R0}

# merger memories: two rows along the south edge east of the bay, pins facing west
set memory_gap 8.0
set memory_rows {{fakeram7_256x256 fakeram7_256x256 fakeram_256x128 fakeram_256x128}
                 {fakeram_256x128 fakeram_256x128 fakeram_256x128 fakeram_256x128 fakeram_256x128 fakeram_256x128}}

# row keep-out around every macro and partition
set macro_halo 2.0

# power grid, routing and pins
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5
set bump_pitch 40.0
set tap_distance 25

# placement
set place_density 0.60
set scan_chains 24
set scan_first_chain 64
set scan_chain_limit 1500
set partition_scan_chains 16

# reset stages of each partition and the regions that hold them on the way to its rst_n pin
set reset_stages 3
set reset_stage_box_width 4.32
set reset_stage_box_height 2.16

# clock tree: buffers of the flops' flavour, skew within the sign-off bar for port registers
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
set clock_max_sink_slew 50
set hold_margin 5

# setup margin of the repair on extracted parasitics after detailed routing: on route-11 the
# sign-off command read one path into a merger state memory 2.5 ps below the flow (-1.9 against
# +0.6 ps) and three port paths within 2 ps of zero, so the routed repair keeps twice that gap
set routed_setup_margin 5

# setup uncertainty at the merger memories' clock pins during that repair only, the SDC's 25 ps and
# 20 ps more: on route-12 the sign-off command's extraction read the paths into bank 2's state
# memory 14 and 16 ps slower than the flow's own, most of it in the launching clock tree, where the
# other endpoints within 30 ps read a median 2.8 ps faster
set routed_memory_setup_uncertainty 45

# axil_clk is delayed at its root to meet clk's registers (flow/clock.tcl, flow/README.rst)
set clock_balance {clk axil_clk BUFx4_ASAP7_75t_L}
set routing_adjustment 0.25
