# Flow settings of harq_rx

# Design
set design_top harq_rx
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set threads 8

# Synthesis
set vt_flavors {L R SL}
set flop_flavor L
set slvt_share_max 0.28
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set abc_period_ps 1176
set synth_keep_modules {parity_bank* reset_stage*}

# Kit views
set tech_lef lef/asap7_tech_1x_201209.lef
set macro_masters {fakeram_256x128 fakeram_256x64}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R

# Floorplan
set core_utilization 0.53
set core_aspect 1.5
# Core width and height fixed at RTL freeze, from 53% utilization on a 3:2 rectangle of the frozen RTL (runs/freeze.rst)
set core_size {283.014 187.92}
set core_margin 2.16
set macro_halo 1.08
set macro_grid_x 0.054
# Macros sit on 2.16 um in y from the core edge, a multiple of the row height and of the M4 pitch, and the core
# margin is 2.16 um too, so the macros' M4 pins fall on tracks
set macro_grid_y 2.16
set parity_channel_width 15.12
set sequence_channel_width 10.8
set parity_pair_gap 2.16
set tap_distance 25
set north_gap 4.32
set south_band_min 25
set channel_fill_max 0.70
set parity_channel_patterns {{u_parity.u_row_bank\[BANK\]/*} {u_parity.u_col_bank\[BANK\]/*}}
# The parity store's shared logic sits at the row's ends: word distribution west, readout and its path to egress east
set parity_end_patterns {
  west {u_parity.incoming_* u_parity.u_incoming_gate.* u_parity.operand* u_parity.u_operand_gate.*
    u_parity.feedback_* u_parity.u_feedback_word_gate.* u_parity.u_feedback_operand_gate.*}
  east {u_parity.g_fifo* u_parity.fifo_* u_parity.write_pointer* u_parity.send_* u_parity.feed_pointer*
    u_parity.beat1* u_parity.u_beat1_gate.* u_parity.word0_* u_parity.packet_* u_parity.length_*
    u_parity.readout_* u_parity.read_* u_parity.issue*}
}
set parity_end_fill 0.5
set ingress_strip_width 30
set egress_strip_width 24

# Pins
set pin_layer_horizontal {M4 M6}
set pin_layer_vertical {M5 M7}
set pin_sides {
  west {rx_*}
  east {m_axis_* nack_*}
  north {s_axil_* ft_out* core_clk ctrl_clk core_rst_n ctrl_rst_n}
  south {ft_in* scan_*}
}

# Power grid
set supply_layers {M8 M9}
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set bump_pitch 50.0
set strap_pitch 7.144
set strap_width 2.572
set m8_strip_width 0.23
set stack_cut_pitch 0.114
set stack_columns 3
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Scan
set scan_chains 16
set scan_balance 0.10
# ctrl_clk is phase-aligned to core_clk and runs at the same rate in shift, so its few flops share a chain with
# core_clk flops. A group's clocks fill its chains in the order listed, the first clock's flops as one segment at the
# head of a chain, followed by a lockup latch on that clock.
set scan_groups {{ctrl_clk core_clk} {rx_fclk}}
set scan_lockup_master DLLx1_ASAP7_75t_L
set sync_first *sync_first*
set sync_last *sync_last*

# Placement
# The target density is the free area's utilization, padding included, raised by the growth of the cell area
# from placement to the clock trees (14,290 to 16,357 um2 on the post-freeze RTL, run backend-02)
set place_growth 0.15
set place_padding 1
# The placer is driven by congestion alone. Driven by timing as well, its first virtual repair had not ended after
# 44 minutes at 4 threads on the post-freeze netlist.
set place_options {-routability_driven -routability_max_density 0.70}
set place_max_displacement {100 100}
set place_repair_passes 50
set clock_wire_layer M5
set sdc_func constraints/func.sdc
set sdc_shift constraints/shift.sdc

# Clock trees
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_leaf_buffer BUFx12f_ASAP7_75t_SL
set clock_delay_buffer BUFx2_ASAP7_75t_SL
set clock_cluster_size 40
set clock_cluster_diameter 60
# The tree builder puts the SRAM clock pins and the clock gates on a tree of their own, by default four to a leaf
# within 168 um, which left the SRAM clock pins with up to 106 ps of slew at TT. Two within 30 um keeps each of those
# leaves short.
set clock_macro_cluster_size 2
set clock_macro_cluster_diameter 30
# The tree builder assigns sinks to the branches of its H-tree by k-means, with distances raised to this power. With
# the default of 4, leaf clusters north of the parity row were hung on a branch at its south edge, 90 to 115 um away,
# and came 100 ps late at SS. With 1 they are hung on branches on their own side.
set clock_clustering_exponent 1
# Leaf buffers further than this from the centre of their registers (um) are moved onto them
set clock_leaf_offset_max 40
set clock_balance_percentile 0.95
set clock_balance_tolerance 10
set clock_gate_radius 150
set clock_gate_near 30
set rx_capture_lead 20

# Hold is repaired to the constraints' own hold uncertainty with no margin of its own. On the frozen RTL's placement a
# 10 ps margin inserted 15,302 hold buffers and left -48.1 ps at FF; none inserted 8,631 and left -1.9 ps (run
# backend-02). The ECO stage repairs what the routed layout's hold still misses.
set hold_margin 0

# Routing
set min_routing_layer M2
set max_routing_layer M7
# Share of each layer's tracks held back at global route, at least the platform's 0.25
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# Final
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
