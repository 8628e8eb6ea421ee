VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tenino_dpd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 7 ;
    - FILLER_0_0 sg13g2_fill_1 + SOURCE DIST + PLACED ( 0 0 ) N ;
    - _100_ sg13g2_nand2_1 + PLACED ( 1000 0 ) N ;
    - clkbuf_0_clk_core sg13g2_buf_8 + SOURCE TIMING + PLACED ( 2000 0 ) N ;
    - output1 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 3000 0 ) N ;
    - u_capture.u_cap_drv.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 10000 10000 ) N ;
    - u_cg_fit.u_cell sg13g2_slgcp_1 + PLACED ( 4000 0 ) N ;
    - u_regs.lambda\[0\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 5000 0 ) N ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL ;
    - apb_prdata[0] + NET apb_prdata[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 6 ;
    - clk_core ( PIN clk_core ) ( clkbuf_0_clk_core A ) ( u_capture.u_cap_drv.u_macro A_CLK ) + USE CLOCK
      + ROUTED Metal2 ( 2000 0 ) ( 2000 5000 ) ;
    - clknet_0_clk_core ( clkbuf_0_clk_core X ) ( u_regs.lambda\[0\]$_DFFE_PP0P_ CLK )
      ( u_cg_fit.u_cell CLK ) + USE CLOCK
      + ROUTED Metal2 ( 2000 0 ) ( 5000 0 ) ;
    - _001_ ( _100_ Y ) ( u_regs.lambda\[0\]$_DFFE_PP0P_ D ) + USE SIGNAL ;
    - u_regs.lambda\[0\] ( u_regs.lambda\[0\]$_DFFE_PP0P_ Q ) ( output1 A ) ( _100_ A ) + USE SIGNAL ;
    - apb_prdata[0] ( PIN apb_prdata[0] ) ( output1 X ) + USE SIGNAL ;
    - _002_ ( u_capture.u_cap_drv.u_macro A_DOUT[0] ) ( _100_ B ) + USE SIGNAL ;
END NETS
END DESIGN
