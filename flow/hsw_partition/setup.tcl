# Partition settings

# Design
set top hsw_partition
set macro_names {fakeram_32x46}
set clock_port core_clk
set clock_period_ps 1000

# Flavours that synthesis maps logic to
set synth_flavours {L R}

# Core utilization at the start of placement, from which the floorplan
# sizes the core, and the margin of two rows around it
set target_utilization 0.54
set core_margin 0.54
set site_width 0.054
set row_height 0.270

# Routing layers, M1 being left to the cells' pins and rails
set min_routing_layer M2
set max_routing_layer M5
set min_clock_layer M4
set clock_rc_layer M5
set supply_pin_layer M5

# Pins
set pin_layer_west M4
set pin_layer_south M3

# Taps, the kit's rule being 30 um from every cell, and rows cut this far from macros
set macro_row_halo 1.0
set tap_distance 25

# Placement
set place_density 0.62

# Clock tree, from the clock pin at the south-west corner. Leaf clusters of
# at most 16 registers within 12 um keep the clock pins' slew under 60 ps
# at the typical corner, with a record macro hung on a leaf. A clock gate
# drives at most 24 registers without buffers of its own.
set macro_clock_pin clk
set clock_gate_cell ICGx5_ASAP7_75t_L
set clock_gate_fanout 24
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 16
set clock_cluster_diameter 12

# Scan
set scan_chains 4
set scan_band_height 2.16

# Change stage: hold at the fast corner mended within this margin. Timed
# flat with the top, paths inside a block lose a few ps of hold.
set eco_hold_margin_ps 8.0
