# Settings of the inflate partition; flow/README.rst derives the numbers

# views
set macro_masters {fakeram7_64x256 fakeram7_256x32}
set block_views {}

# outline, in rows of 0.27 um and sites of 0.054 um
set core_width 177.12
set core_height 240.3
set core_margin 0.54

# history banks: two columns of four, pin edges facing the copy engine between them
set bank_master fakeram7_64x256
set bank_west_strip 24.0
set bank_east_margin 2.0
set bank_bottom 0.54
set bank_gap 1.08

# symbol tables at the ingress end, west of the frame unwrapper and decoder
set table_master fakeram7_256x32
set table_decoder_width 30.0
set table_gap 12.0
set table_top_margin 0.54

# row keep-out around every macro
set macro_halo 2.0

# free sites beside the decode loop's cells for its ECO, in sites right of each cell
set decode_group u_front.u_loop
set decode_padding 2

# power grid, routing and pins
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer_horizontal M4
set pin_layer_vertical M5
set grid_pin_layer M6
set tap_distance 25

# placement
set place_density 0.60
set scan_chains 16
set scan_chain_limit 1500

# clock tree: buffers of the flops' flavour, skew within the sign-off bar for port registers
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
set clock_max_sink_slew 50

# hold: the fakerams' pins and the flat timing at the top both ask for margin in the block
set hold_margin 10

# setup margin of the repair on extracted parasitics after detailed routing: the partition's sign-off
# has read its slack above the flow's own (route-9: +35.4 against +22.8 ps), so it repairs to zero
set routed_setup_margin 0
# and no setup uncertainty of its own at the memories' clock pins
set routed_memory_setup_uncertainty {}

# global routing capacity kept back on every signal layer
set routing_adjustment 0.25
