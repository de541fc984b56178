set kit_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# sign-off reads the flow platform's technology LEF, whose via rules the written DEF must name
set tech_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
set rc_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set macro_cells {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist}
set design_top bagley_chip

# floorplan
set core_utilization 0.52
# the frozen outline: 2,812.32 um of core in a 3,538.08 um die
set core_size 2812.32
set cell_growth 0.115
set keepout_size 300.0
# the pads stand 140 um inside the die edge, leaving room for bond pads and the seal ring
set pad_ring_offset 140.0
set core_ring_space 40.0
set macro_margin 20.0
set macro_spacing 20.0
set register_channel 100.0
set inner_channel 70.0
set macro_halo 10.0
set signal_layers {Metal1 Metal5}

# macro rows, west to east, and the edge that holds each macro's pins
set macro_rows {
    north_outer {u_score_store/u_bank0 u_score_store/u_bank1}
    north_inner {u_token_store/u_bank_a0 u_insert_unit/u_way0 u_token_store/u_bank_a1}
    south_inner {u_token_store/u_bank_b0 u_insert_unit/u_way1 u_token_store/u_bank_b1}
    south_outer {u_cache_ctrl/u_data0 u_cache_ctrl/u_data1 u_cache_ctrl/u_tags}
    band_east {u_wlr_unit/u_records}
}
set macro_pin_edges {north_outer south north_inner south south_inner north south_outer north band_east west}

# pad sides, each in the order given: north from the keep-out westward, east and west from north to
# south, south from west to east; @name stands for a supply pad
set pad_sides {
    north {CLK_IN RST_N @vdd @vss TEST_MODE SCAN_EN SCAN_IN[3] @iovdd SCAN_IN[2] SCAN_IN[1] @iovss SCAN_IN[0]
           SCAN_OUT[3] SCAN_OUT[2] @vdd @vss SCAN_OUT[1] SCAN_OUT[0]}
    east {SCK SD[3] @iovdd @iovss SD[2] SD[1] SD[0] @vdd SD_VALID SD_START @vss SCLK CS_N MOSI @iovdd @iovss MISO IRQ}
    south {DQ[11] DQ[10] @vdd @vss DQ[9] DQ[8] DQ[7] @iovdd DQ[6] DQ[5] @iovss DQ[4] DQ[3] DQ[2] @vdd @vss DQ[1] DQ[0]}
    west {CK_OUT CMD[4] @iovdd @iovss CMD[3] CMD[2] CMD[1] @vdd CMD[0] RCK @vss DQ_VALID DQ[15] DQ[14] @iovdd @iovss
          DQ[13] DQ[12]}
}
set supply_pad_cells {vdd sg13g2_IOPadVdd vss sg13g2_IOPadVss iovdd sg13g2_IOPadIOVdd iovss sg13g2_IOPadIOVss}
set pad_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# scan
set scan_chains 4
set scan_domains {clk CLK_IN rck RCK sck SCK sclk SCLK}
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_lockup sg13g2_dllrq_1
set scan_out_gate sg13g2_and2_1

# placement
set place_density 0.60

# routing, capacity kept back on each layer
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_hold_margin 0.05
set antenna_cell sg13g2_antennanp
set antenna_margin 30
# fill cells only, since the decap cells break rule M1.b
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_time_limit 3600

# clock tree: a trunk from the CLK_IN pad past the keep-out to the middle of the band
set trunk_buffer sg13g2_buf_16
set trunk_step 450.0
set trunk_clearance 25.0
set tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# The memories take their clock ahead of the flops for the read path. The lead is what balances
# the read paths against the paths into the memories, which it shortens.
set sram_lead 0.15
set sram_clock_buffer sg13g2_buf_8
set sram_clock_pins {A_CLK B_CLK}
set sram_hold_margin 0.1
set hold_cell sg13g2_dlygate4sd3_1
