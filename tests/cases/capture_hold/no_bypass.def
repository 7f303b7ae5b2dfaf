# written by tests/cases/capture_hold/make_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN skate_spa ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 200000 ) ;
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + FIXED ( 0 100000 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + FIXED ( 0 60000 ) N ;
END PINS
COMPONENTS 6 ;
    - clk_root sg13g2_buf_8 + PLACED ( 20000 100000 ) N ;
    - u_wrap.u_macro RM_IHPSG13_2P_512x16_c2_bm_bist + PLACED ( 100000 20000 ) N ;
    - u_wrap.write_data_q_0 sg13g2_dfrbpq_1 + PLACED ( 60000 150000 ) N ;
    - u_wrap.bypass_0 sg13g2_mux2_1 + PLACED ( 70000 160000 ) N ;
    - u_wrap.rd_data_0 sg13g2_dfrbpq_1 + PLACED ( 80000 150000 ) N ;
    - u_wrap.spare_tie sg13g2_tielo + PLACED ( 65000 165000 ) N ;
END COMPONENTS
NETS 7 ;
    - clk ( PIN clk ) ( clk_root A ) ;
    - test_mode ( PIN test_mode ) ( u_wrap.bypass_0 S ) ;
    - macro_data_0 ( u_wrap.u_macro B_DOUT[0] ) ( u_wrap.bypass_0 A0 ) ;
    - bypass_data_0 ( u_wrap.spare_tie L_LO ) ( u_wrap.bypass_0 A1 ) ;
    - read_data_d_0 ( u_wrap.bypass_0 X ) ( u_wrap.rd_data_0 D ) ;
    - write_data_0 ( u_wrap.write_data_q_0 Q ) ( u_wrap.u_macro A_DIN[0] ) ;
    - clk_leaf ( clk_root X ) ( u_wrap.write_data_q_0 CLK ) ( u_wrap.u_macro A_CLK ) ( u_wrap.u_macro B_CLK ) ( u_wrap.rd_data_0 CLK ) ;
END NETS
END DESIGN
