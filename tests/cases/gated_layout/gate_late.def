VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gated_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 300000 ) ;
COMPONENTS 57 ;
    - clkbuf_root sg13g2_buf_8 + PLACED ( 500000 110000 ) N ;
    - enable_delay_0 sg13g2_dlygate4sd3_1 + PLACED ( 700000 20000 ) N ;
    - enable_delay_1 sg13g2_dlygate4sd3_1 + PLACED ( 702000 20000 ) N ;
    - enable_delay_10 sg13g2_dlygate4sd3_1 + PLACED ( 720000 20000 ) N ;
    - enable_delay_11 sg13g2_dlygate4sd3_1 + PLACED ( 722000 20000 ) N ;
    - enable_delay_12 sg13g2_dlygate4sd3_1 + PLACED ( 724000 20000 ) N ;
    - enable_delay_13 sg13g2_dlygate4sd3_1 + PLACED ( 726000 20000 ) N ;
    - enable_delay_14 sg13g2_dlygate4sd3_1 + PLACED ( 728000 20000 ) N ;
    - enable_delay_15 sg13g2_dlygate4sd3_1 + PLACED ( 730000 20000 ) N ;
    - enable_delay_2 sg13g2_dlygate4sd3_1 + PLACED ( 704000 20000 ) N ;
    - enable_delay_3 sg13g2_dlygate4sd3_1 + PLACED ( 706000 20000 ) N ;
    - enable_delay_4 sg13g2_dlygate4sd3_1 + PLACED ( 708000 20000 ) N ;
    - enable_delay_5 sg13g2_dlygate4sd3_1 + PLACED ( 710000 20000 ) N ;
    - enable_delay_6 sg13g2_dlygate4sd3_1 + PLACED ( 712000 20000 ) N ;
    - enable_delay_7 sg13g2_dlygate4sd3_1 + PLACED ( 714000 20000 ) N ;
    - enable_delay_8 sg13g2_dlygate4sd3_1 + PLACED ( 716000 20000 ) N ;
    - enable_delay_9 sg13g2_dlygate4sd3_1 + PLACED ( 718000 20000 ) N ;
    - enable_reg sg13g2_dfrbpq_1 + PLACED ( 780000 90000 ) N ;
    - gate_leaf sg13g2_buf_4 + PLACED ( 820000 130000 ) N ;
    - leaf_0 sg13g2_buf_4 + PLACED ( 470000 190000 ) N ;
    - leaf_1 sg13g2_buf_4 + PLACED ( 600000 150000 ) N ;
    - leaf_2 sg13g2_buf_4 + PLACED ( 400000 60000 ) N ;
    - leaf_3 sg13g2_buf_4 + PLACED ( 650000 60000 ) N ;
    - reg_0_0 sg13g2_dfrbpq_1 + PLACED ( 458000 162000 ) N ;
    - reg_0_1 sg13g2_dfrbpq_1 + PLACED ( 466000 162000 ) N ;
    - reg_0_2 sg13g2_dfrbpq_1 + PLACED ( 474000 162000 ) N ;
    - reg_0_3 sg13g2_dfrbpq_1 + PLACED ( 482000 162000 ) N ;
    - reg_0_4 sg13g2_dfrbpq_1 + PLACED ( 458000 170000 ) N ;
    - reg_0_5 sg13g2_dfrbpq_1 + PLACED ( 466000 170000 ) N ;
    - reg_1_0 sg13g2_dfrbpq_1 + PLACED ( 588000 122000 ) N ;
    - reg_1_1 sg13g2_dfrbpq_1 + PLACED ( 596000 122000 ) N ;
    - reg_1_2 sg13g2_dfrbpq_1 + PLACED ( 604000 122000 ) N ;
    - reg_1_3 sg13g2_dfrbpq_1 + PLACED ( 612000 122000 ) N ;
    - reg_1_4 sg13g2_dfrbpq_1 + PLACED ( 588000 130000 ) N ;
    - reg_1_5 sg13g2_dfrbpq_1 + PLACED ( 596000 130000 ) N ;
    - reg_2_0 sg13g2_dfrbpq_1 + PLACED ( 388000 72000 ) N ;
    - reg_2_1 sg13g2_dfrbpq_1 + PLACED ( 396000 72000 ) N ;
    - reg_2_2 sg13g2_dfrbpq_1 + PLACED ( 404000 72000 ) N ;
    - reg_2_3 sg13g2_dfrbpq_1 + PLACED ( 412000 72000 ) N ;
    - reg_2_4 sg13g2_dfrbpq_1 + PLACED ( 388000 80000 ) N ;
    - reg_2_5 sg13g2_dfrbpq_1 + PLACED ( 396000 80000 ) N ;
    - reg_3_0 sg13g2_dfrbpq_1 + PLACED ( 638000 72000 ) N ;
    - reg_3_1 sg13g2_dfrbpq_1 + PLACED ( 646000 72000 ) N ;
    - reg_3_2 sg13g2_dfrbpq_1 + PLACED ( 654000 72000 ) N ;
    - reg_3_3 sg13g2_dfrbpq_1 + PLACED ( 662000 72000 ) N ;
    - reg_3_4 sg13g2_dfrbpq_1 + PLACED ( 638000 80000 ) N ;
    - reg_3_5 sg13g2_dfrbpq_1 + PLACED ( 646000 80000 ) N ;
    - tie_high sg13g2_tiehi + PLACED ( 520000 120000 ) N ;
    - tie_low sg13g2_tielo + PLACED ( 760000 120000 ) N ;
    - u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 100000 220000 ) N ;
    - u_unit.bank_0 sg13g2_dfrbpq_1 + PLACED ( 818000 142000 ) N ;
    - u_unit.bank_1 sg13g2_dfrbpq_1 + PLACED ( 826000 142000 ) N ;
    - u_unit.bank_2 sg13g2_dfrbpq_1 + PLACED ( 834000 142000 ) N ;
    - u_unit.bank_3 sg13g2_dfrbpq_1 + PLACED ( 842000 142000 ) N ;
    - u_unit.bank_4 sg13g2_dfrbpq_1 + PLACED ( 818000 150000 ) N ;
    - u_unit.bank_5 sg13g2_dfrbpq_1 + PLACED ( 826000 150000 ) N ;
    - u_unit.u_cg_bank.u_cell sg13g2_slgcp_1 + PLACED ( 800000 110000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 0 ) ( 130 260 )
        + PLACED ( 500000 0 ) N ;
    - en_in + NET en_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 0 ) ( 130 260 )
        + PLACED ( 900000 0 ) N ;
END PINS
NETS 58 ;
    - clk_core ( PIN clk_core ) ( clkbuf_root A ) + USE SIGNAL ;
    - clk_root ( clkbuf_root X ) ( leaf_0 A ) ( leaf_1 A ) ( leaf_2 A ) ( leaf_3 A ) ( u_unit.u_cg_bank.u_cell CLK ) + USE SIGNAL ;
    - en_in ( PIN en_in ) ( enable_reg D ) + USE SIGNAL ;
    - enable ( enable_reg Q ) ( enable_delay_0 A ) + USE SIGNAL ;
    - enable_delay_0_net ( enable_delay_0 X ) ( enable_delay_1 A ) + USE SIGNAL ;
    - enable_delay_10_net ( enable_delay_10 X ) ( enable_delay_11 A ) + USE SIGNAL ;
    - enable_delay_11_net ( enable_delay_11 X ) ( enable_delay_12 A ) + USE SIGNAL ;
    - enable_delay_12_net ( enable_delay_12 X ) ( enable_delay_13 A ) + USE SIGNAL ;
    - enable_delay_13_net ( enable_delay_13 X ) ( enable_delay_14 A ) + USE SIGNAL ;
    - enable_delay_14_net ( enable_delay_14 X ) ( enable_delay_15 A ) + USE SIGNAL ;
    - enable_delay_15_net ( enable_delay_15 X ) ( u_unit.u_cg_bank.u_cell GATE ) + USE SIGNAL ;
    - enable_delay_1_net ( enable_delay_1 X ) ( enable_delay_2 A ) + USE SIGNAL ;
    - enable_delay_2_net ( enable_delay_2 X ) ( enable_delay_3 A ) + USE SIGNAL ;
    - enable_delay_3_net ( enable_delay_3 X ) ( enable_delay_4 A ) + USE SIGNAL ;
    - enable_delay_4_net ( enable_delay_4 X ) ( enable_delay_5 A ) + USE SIGNAL ;
    - enable_delay_5_net ( enable_delay_5 X ) ( enable_delay_6 A ) + USE SIGNAL ;
    - enable_delay_6_net ( enable_delay_6 X ) ( enable_delay_7 A ) + USE SIGNAL ;
    - enable_delay_7_net ( enable_delay_7 X ) ( enable_delay_8 A ) + USE SIGNAL ;
    - enable_delay_8_net ( enable_delay_8 X ) ( enable_delay_9 A ) + USE SIGNAL ;
    - enable_delay_9_net ( enable_delay_9 X ) ( enable_delay_10 A ) + USE SIGNAL ;
    - gate_leaf_net ( gate_leaf X ) ( u_unit.bank_0 CLK ) ( u_unit.bank_1 CLK ) ( u_unit.bank_2 CLK ) ( u_unit.bank_3 CLK ) ( u_unit.bank_4 CLK ) ( u_unit.bank_5 CLK ) + USE SIGNAL ;
    - gated_clk ( u_unit.u_cg_bank.u_cell GCLK ) ( gate_leaf A ) + USE SIGNAL ;
    - leaf_0_net ( leaf_0 X ) ( reg_0_0 CLK ) ( reg_0_1 CLK ) ( reg_0_2 CLK ) ( reg_0_3 CLK ) ( reg_0_4 CLK ) ( reg_0_5 CLK ) ( u_macro A_CLK ) ( u_macro A_BIST_CLK ) + USE SIGNAL ;
    - leaf_1_net ( leaf_1 X ) ( reg_1_0 CLK ) ( reg_1_1 CLK ) ( reg_1_2 CLK ) ( reg_1_3 CLK ) ( reg_1_4 CLK ) ( reg_1_5 CLK ) + USE SIGNAL ;
    - leaf_2_net ( leaf_2 X ) ( reg_2_0 CLK ) ( reg_2_1 CLK ) ( reg_2_2 CLK ) ( reg_2_3 CLK ) ( reg_2_4 CLK ) ( reg_2_5 CLK ) + USE SIGNAL ;
    - leaf_3_net ( leaf_3 X ) ( reg_3_0 CLK ) ( reg_3_1 CLK ) ( reg_3_2 CLK ) ( reg_3_3 CLK ) ( reg_3_4 CLK ) ( reg_3_5 CLK ) ( enable_reg CLK ) + USE SIGNAL ;
    - reg_0_0_q ( reg_0_0 Q ) ( reg_0_0 D ) + USE SIGNAL ;
    - reg_0_1_q ( reg_0_1 Q ) ( reg_0_1 D ) + USE SIGNAL ;
    - reg_0_2_q ( reg_0_2 Q ) ( reg_0_2 D ) + USE SIGNAL ;
    - reg_0_3_q ( reg_0_3 Q ) ( reg_0_3 D ) + USE SIGNAL ;
    - reg_0_4_q ( reg_0_4 Q ) ( reg_0_4 D ) + USE SIGNAL ;
    - reg_0_5_q ( reg_0_5 Q ) ( reg_0_5 D ) + USE SIGNAL ;
    - reg_1_0_q ( reg_1_0 Q ) ( reg_1_0 D ) + USE SIGNAL ;
    - reg_1_1_q ( reg_1_1 Q ) ( reg_1_1 D ) + USE SIGNAL ;
    - reg_1_2_q ( reg_1_2 Q ) ( reg_1_2 D ) + USE SIGNAL ;
    - reg_1_3_q ( reg_1_3 Q ) ( reg_1_3 D ) + USE SIGNAL ;
    - reg_1_4_q ( reg_1_4 Q ) ( reg_1_4 D ) + USE SIGNAL ;
    - reg_1_5_q ( reg_1_5 Q ) ( reg_1_5 D ) + USE SIGNAL ;
    - reg_2_0_q ( reg_2_0 Q ) ( reg_2_0 D ) + USE SIGNAL ;
    - reg_2_1_q ( reg_2_1 Q ) ( reg_2_1 D ) + USE SIGNAL ;
    - reg_2_2_q ( reg_2_2 Q ) ( reg_2_2 D ) + USE SIGNAL ;
    - reg_2_3_q ( reg_2_3 Q ) ( reg_2_3 D ) + USE SIGNAL ;
    - reg_2_4_q ( reg_2_4 Q ) ( reg_2_4 D ) + USE SIGNAL ;
    - reg_2_5_q ( reg_2_5 Q ) ( reg_2_5 D ) + USE SIGNAL ;
    - reg_3_0_q ( reg_3_0 Q ) ( reg_3_0 D ) + USE SIGNAL ;
    - reg_3_1_q ( reg_3_1 Q ) ( reg_3_1 D ) + USE SIGNAL ;
    - reg_3_2_q ( reg_3_2 Q ) ( reg_3_2 D ) + USE SIGNAL ;
    - reg_3_3_q ( reg_3_3 Q ) ( reg_3_3 D ) + USE SIGNAL ;
    - reg_3_4_q ( reg_3_4 Q ) ( reg_3_4 D ) + USE SIGNAL ;
    - reg_3_5_q ( reg_3_5 Q ) ( reg_3_5 D ) + USE SIGNAL ;
    - reset_high ( tie_high L_HI ) ( reg_0_0 RESET_B ) ( reg_0_1 RESET_B ) ( reg_0_2 RESET_B ) ( reg_0_3 RESET_B ) ( reg_0_4 RESET_B ) ( reg_0_5 RESET_B ) ( reg_1_0 RESET_B ) ( reg_1_1 RESET_B ) ( reg_1_2 RESET_B ) ( reg_1_3 RESET_B ) ( reg_1_4 RESET_B ) ( reg_1_5 RESET_B ) ( reg_2_0 RESET_B ) ( reg_2_1 RESET_B ) ( reg_2_2 RESET_B ) ( reg_2_3 RESET_B ) ( reg_2_4 RESET_B ) ( reg_2_5 RESET_B ) ( reg_3_0 RESET_B ) ( reg_3_1 RESET_B ) ( reg_3_2 RESET_B ) ( reg_3_3 RESET_B ) ( reg_3_4 RESET_B ) ( reg_3_5 RESET_B ) ( enable_reg RESET_B ) ( u_unit.bank_0 RESET_B ) ( u_unit.bank_1 RESET_B ) ( u_unit.bank_2 RESET_B ) ( u_unit.bank_3 RESET_B ) ( u_unit.bank_4 RESET_B ) ( u_unit.bank_5 RESET_B ) + USE SIGNAL ;
    - test_low ( tie_low L_LO ) ( u_unit.u_cg_bank.u_cell SCE ) + USE SIGNAL ;
    - u_unit.bank_0_q ( u_unit.bank_0 Q ) ( u_unit.bank_0 D ) + USE SIGNAL ;
    - u_unit.bank_1_q ( u_unit.bank_1 Q ) ( u_unit.bank_1 D ) + USE SIGNAL ;
    - u_unit.bank_2_q ( u_unit.bank_2 Q ) ( u_unit.bank_2 D ) + USE SIGNAL ;
    - u_unit.bank_3_q ( u_unit.bank_3 Q ) ( u_unit.bank_3 D ) + USE SIGNAL ;
    - u_unit.bank_4_q ( u_unit.bank_4 Q ) ( u_unit.bank_4 D ) + USE SIGNAL ;
    - u_unit.bank_5_q ( u_unit.bank_5 Q ) ( u_unit.bank_5 D ) + USE SIGNAL ;
END NETS
END DESIGN
