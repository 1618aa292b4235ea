# KIT
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_lefs [list $sram_dir/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $sram_dir/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef]
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $sram_dir/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
    $sram_dir/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]
set site CoreSite
set site_width 0.48
set row_height 3.78
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}

# FLOORPLAN
set outline_def signoff/ppmrx_1v2_outline.def   ;# die, core and pins of release 1.2; empty sizes the die from the cells
set core_utilization 0.62       ;# cells after scan plus macros, over the core
set core_aspect 1.6             ;# width over height
set core_margin 10.0            ;# die edge to core edge
set edge_channel 40.0           ;# core edge to the macros
set column_gap 10.0             ;# between lane columns 0 and 1, and 2 and 3
set centre_channel 300.0        ;# between lane columns 1 and 2, with the header table copies
set lane_columns 4               ;# rows follow from the lane SRAMs found in the netlist
set north_units {u_search u_mode u_regs u_regport u_ebuf}
set south_units {u_bin u_slot u_loop u_corr u_metric}
set edge_band_density 0.55      ;# cell density that sizes the north and south bands
set edge_band_logic 60.0        ;# least logic height beside the edge macros
set macro_halo 5.0
set lane_macro RM_IHPSG13_2P_256x32_c2_bm_bist
set lane_macro_width 702.83

# PINS
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set south_pin_span 400.0        ;# centred on the die, for fe_*, clk and rst_n
set north_pin_span 180.0        ;# centred on the die, for dec_*
set west_register_span {0.70 0.95}   ;# share of the die height, reg_*
set side_bus_span {0.30 0.62}        ;# share of the die height, fb_in_* west and fb_out_* east
set scan_pin_span {0.12 0.30}        ;# share of the die width, south

# ROUTING
set min_routing_layer Metal2
set max_routing_layer Metal5
set routing_layer_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.15 Metal5 0.15}   ;# tracks held back, for pin access on Metal2 and Metal3

# POWER GRID
set rail_width 0.44
set macro_strap_width 4.0
set macro_strap_pitch 45.0
set macro_strap_offset 10.0
set top1_strap_width 10.0
set top1_strap_pitch 100.0
set top1_edge_clearance 3.0     ;# least gap from a TopMetal1 strap to a macro's side edge
set top2_strap_width 10.0
set top2_strap_pitch 100.0
set tap_pin_width 20.0          ;# each tap's pin across its edge strap, as the outline of release 1.2 has it
set tap_pin_spacing 4.0         ;# between the VDD and VSS pins of a tap pair, as that outline has it
set tap_strap_spacing 5.0       ;# between the VDD and VSS edge straps of a pair (kit rule TM2.bR)
set tap_length 20.0             ;# each tap's pin, along its strap
set edge_strap_gap 6.0          ;# beside the second south VSS strap
set tap_points_north {0.25 0.50 0.75}
set tap_points_south {0.3333 0.6667}

# SPARE CELLS
set spare_island_density 0.6   ;# cells over an island's box
set spare_island_gap 20.0       ;# island to the macro or guide that it is placed by

# PLACEMENT
set place_density 0.68
set lane_guide_reach 40.0       ;# a lane's guide beyond its SRAM's side edges, at most
set centre_guide_reach 20.0     ;# the same into the centre channel, which holds the header table copies
set side_stage_width 30.0       ;# guide of each frame-bus stage, west edge, centre and east edge
set bin_stage_height 30.0       ;# guide of the bin input's first stage, between the south pins
set tracking_guide_width 1200.0 ;# slot former and timing loop, about 55% of the free area under it
set capture_strip_height 30.0   ;# template capture registers, along each template's pins
set tree_min_loads 200          ;# signal nets above this get a balanced buffer tree
set tree_fanout 8
set tree_leaf_buffer sg13g2_buf_4
set tree_buffer sg13g2_buf_8
set scan_chains 16
set scan_flop_map {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set report_paths 20

# TIMING REPAIR
set setup_repair_passes 10

# CLOCK TREE
set cts_cluster_size 8          ;# leaves held to the libraries' fanout limit
set cts_cluster_diameter 150.0  ;# um; a leaf of spare flops took two islands across an SRAM row (trial W7)
set clock_max_fanout 8
set sram_clock_lead 0.5         ;# SRAM clock pins ahead of the lane registers' mean arrival
set hold_margin 0.1             ;# hold into the SRAM inputs needs it
set sram_clock_buffer sg13g2_buf_8
set sram_buffer_delay 0.12      ;# tap buffer at the slow corner, ns
set sram_wire_delay 0.0002      ;# tap wire at the slow corner, ns per um
set sram_tap_reach 800.0        ;# farthest tap from the SRAM clock pins, um
set sram_tap_span 300.0         ;# longest wire of a tap buffer, um

# GLOBAL ROUTING
# The floorplan's tracks already have pitches of 0.48 in x and 0.42 in y on Metal1 to Metal5.
set groute_allow_congestion 1   ;# overflow that is left goes to detailed routing, which closes it
set antenna_cell sg13g2_antennanp
set antenna_margin 10           ;# percent below the antenna ratios
set trunk_min_span 150.0        ;# um; clock nets whose pins span more than this, width plus height, get a length bound
set trunk_length_factor 1.25    ;# bound against the net's span
set trunk_length_margin 40.0    ;# um added to the bound, for the ways into the pins

# DETAILED ROUTING
set data_max_slew 0.8           ;# ns, held by repair from global routing on, far inside Liberty's limits
set wire_cap_scale {slow 1.12 fast 0.88}   ;# the sign-off's reading of the nominal extraction at each corner
set via_resistance {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}   ;# ohms a cut, the technology LEF's
set eco_setup_margin 0.3        ;# ns, for the routes that the ECO changes, which it times on estimates
set droute_end_iter 64

# CLOCK BALANCE ON THE ROUTED TREE
set clock_eco_target 0.15       ;# ns, a margin under the plan's 0.2 for the routes that change
set clock_eco_moves 150         ;# sizes changed at most in a round
set clock_eco_window 0.02       ;# ns; a driver is sized for registers this near the earliest or latest
set clock_eco_margin 0.05       ;# ns; and only when none of its registers is this near the other end
set clock_eco_max_slew 0.2      ;# ns at the slow corner at every load of a sized driver, 0.125 typical (0.15 allowed)
set clock_eco_lead_low 0.31     ;# ns; lane SRAM lead kept inside the plan's 0.3 to 0.7
set clock_eco_lead_high 0.69
set clock_eco_sram_lead -0.04   ;# ns; no SRAM clocked after the lane registers' mean by more
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}   ;# no decap cells, they break M1.b
