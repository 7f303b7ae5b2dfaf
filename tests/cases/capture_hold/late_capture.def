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
COMPONENTS 19 ;
    - clk_root sg13g2_buf_8 + PLACED ( 20000 100000 ) N ;
    - u_wrap.u_macro RM_IHPSG13_2P_512x16_c2_bm_bist + PLACED ( 100000 20000 ) N ;
    - u_wrap.write_data_q_0 sg13g2_dfrbpq_1 + PLACED ( 60000 150000 ) N ;
    - u_wrap.bypass_0 sg13g2_mux2_1 + PLACED ( 70000 160000 ) N ;
    - u_wrap.rd_data_0 sg13g2_dfrbpq_1 + PLACED ( 80000 150000 ) N ;
    - u_wrap.spare_tie sg13g2_tielo + PLACED ( 65000 165000 ) N ;
    - clk_late_root sg13g2_buf_8 + PLACED ( 20000 120000 ) N ;
    - clk_delay_0 sg13g2_buf_1 + PLACED ( 30000 120000 ) N ;
    - clk_delay_1 sg13g2_buf_1 + PLACED ( 34000 120000 ) N ;
    - clk_delay_2 sg13g2_buf_1 + PLACED ( 38000 120000 ) N ;
    - clk_delay_3 sg13g2_buf_1 + PLACED ( 42000 120000 ) N ;
    - clk_delay_4 sg13g2_buf_1 + PLACED ( 46000 120000 ) N ;
    - clk_delay_5 sg13g2_buf_1 + PLACED ( 50000 120000 ) N ;
    - clk_delay_6 sg13g2_buf_1 + PLACED ( 54000 120000 ) N ;
    - clk_delay_7 sg13g2_buf_1 + PLACED ( 58000 120000 ) N ;
    - clk_delay_8 sg13g2_buf_1 + PLACED ( 62000 120000 ) N ;
    - clk_delay_9 sg13g2_buf_1 + PLACED ( 66000 120000 ) N ;
    - clk_delay_10 sg13g2_buf_1 + PLACED ( 70000 120000 ) N ;
    - clk_delay_11 sg13g2_buf_1 + PLACED ( 74000 120000 ) N ;
END COMPONENTS
NETS 19 ;
    - clk ( PIN clk ) ( clk_root A ) ( clk_late_root A ) ;
    - test_mode ( PIN test_mode ) ( u_wrap.bypass_0 S ) ;
    - macro_data_0 ( u_wrap.u_macro B_DOUT[0] ) ( u_wrap.bypass_0 A0 ) ;
    - read_data_d_0 ( u_wrap.bypass_0 X ) ( u_wrap.rd_data_0 D ) ;
    - write_data_0 ( u_wrap.write_data_q_0 Q ) ( u_wrap.bypass_0 A1 ) ( u_wrap.u_macro A_DIN[0] ) ;
    - clk_delay_0_in ( clk_late_root X ) ( clk_delay_0 A ) ;
    - clk_delay_1_in ( clk_delay_0 X ) ( clk_delay_1 A ) ;
    - clk_delay_2_in ( clk_delay_1 X ) ( clk_delay_2 A ) ;
    - clk_delay_3_in ( clk_delay_2 X ) ( clk_delay_3 A ) ;
    - clk_delay_4_in ( clk_delay_3 X ) ( clk_delay_4 A ) ;
    - clk_delay_5_in ( clk_delay_4 X ) ( clk_delay_5 A ) ;
    - clk_delay_6_in ( clk_delay_5 X ) ( clk_delay_6 A ) ;
    - clk_delay_7_in ( clk_delay_6 X ) ( clk_delay_7 A ) ;
    - clk_delay_8_in ( clk_delay_7 X ) ( clk_delay_8 A ) ;
    - clk_delay_9_in ( clk_delay_8 X ) ( clk_delay_9 A ) ;
    - clk_delay_10_in ( clk_delay_9 X ) ( clk_delay_10 A ) ;
    - clk_delay_11_in ( clk_delay_10 X ) ( clk_delay_11 A ) ;
    - clk_late ( clk_delay_11 X ) ( u_wrap.rd_data_0 CLK ) ;
    - clk_leaf ( clk_root X ) ( u_wrap.write_data_q_0 CLK ) ( u_wrap.u_macro A_CLK ) ( u_wrap.u_macro B_CLK ) ;
END NETS
END DESIGN
