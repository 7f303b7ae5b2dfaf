# written by tests/cases/area_report/make_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN skate_spa ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 200000 ) ;
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + FIXED ( 0 100000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + FIXED ( 0 90000 ) N ;
    - axi_rst_n + NET axi_rst_n + DIRECTION INPUT
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + FIXED ( 0 80000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + FIXED ( 0 70000 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + FIXED ( 0 60000 ) N ;
    - d_in + NET d_in + DIRECTION INPUT
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + FIXED ( 100000 200000 ) N ;
    - q_out + NET q_out + DIRECTION OUTPUT
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + FIXED ( 200000 200000 ) N ;
END PINS
COMPONENTS 19 ;
    - u_core_rst.second_q sg13g2_sdfrbpq_1 + PLACED ( 20000 90000 ) N ;
    - u_core_rst.u_bypass sg13g2_mux2_1 + PLACED ( 40000 90000 ) N ;
    - u_axi_rst.second_q sg13g2_sdfrbpq_1 + PLACED ( 20000 80000 ) N ;
    - u_labeler.state_q sg13g2_sdfrbpq_1 + PLACED ( 120000 150000 ) N ;
    - u_axi.ready_q sg13g2_sdfrbpq_1 + PLACED ( 160000 150000 ) N ;
    - _001_ sg13g2_nand2_1 + PLACED ( 110000 170000 ) N ;
    - clkbuf_0_clk sg13g2_buf_8 + PLACED ( 10000 100000 ) N ;
    - input1 sg13g2_buf_1 + PLACED ( 100000 190000 ) N ;
    - output2 sg13g2_buf_1 + PLACED ( 190000 190000 ) N ;
    - fanout3 sg13g2_buf_1 + PLACED ( 10000 70000 ) N ;
    - rebuffer4 sg13g2_buf_1 + PLACED ( 80000 120000 ) N ;
    - rebuffer5 sg13g2_buf_1 + PLACED ( 150000 160000 ) N ;
    - hold6 sg13g2_dlygate4sd3_1 + PLACED ( 115000 160000 ) N ;
    - u_core_rst.second_q_7 sg13g2_tielo + PLACED ( 25000 95000 ) N ;
    - u_core_rst.second_q_8 sg13g2_tiehi + PLACED ( 25000 85000 ) N ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 60000 90000 ) N ;
    - mystery9 sg13g2_nand2_1 + PLACED ( 130000 170000 ) N ;
    - FILLER_0_0 sg13g2_fill_2 + PLACED ( 0 10000 ) N ;
    - DECAP_0_1 sg13g2_decap_4 + PLACED ( 2000 10000 ) N ;
END COMPONENTS
NETS 22 ;
    - axi_rst_n ( PIN axi_rst_n ) ( u_axi_rst.second_q RESET_B ) + USE SIGNAL ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE SIGNAL ;
    - clk_leaf ( u_core_rst.second_q CLK ) ( u_axi_rst.second_q CLK ) ( u_labeler.state_q CLK ) ( u_axi.ready_q CLK ) ( clkbuf_0_clk X ) + USE SIGNAL ;
    - core_q ( u_core_rst.second_q Q ) ( u_core_rst.u_bypass A0 ) + USE SIGNAL ;
    - d_in ( PIN d_in ) ( input1 A ) + USE SIGNAL ;
    - d_in_buffered ( _001_ A ) ( input1 X ) ( mystery9 A ) + USE SIGNAL ;
    - next ( _001_ Y ) ( hold6 A ) + USE SIGNAL ;
    - next_held ( u_labeler.state_q D ) ( hold6 X ) + USE SIGNAL ;
    - one ( u_core_rst.second_q D ) ( u_axi_rst.second_q D ) ( u_core_rst.second_q_8 L_HI ) + USE SIGNAL ;
    - q_out ( PIN q_out ) ( output2 X ) + USE SIGNAL ;
    - ready ( u_axi.ready_q Q ) + USE SIGNAL ;
    - rst_axi_n ( u_axi_rst.second_q Q ) ( u_axi.ready_q RESET_B ) + USE SIGNAL ;
    - rst_core_buffered ( u_labeler.state_q RESET_B ) ( rebuffer4 X ) + USE SIGNAL ;
    - rst_core_n ( u_core_rst.u_bypass X ) ( rebuffer4 A ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_core_rst.second_q RESET_B ) ( u_core_rst.u_bypass A1 ) ( ANTENNA_1 A ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( fanout3 A ) + USE SIGNAL ;
    - scan_en_buffered ( u_core_rst.second_q SCE ) ( u_axi_rst.second_q SCE ) ( u_labeler.state_q SCE ) ( u_axi.ready_q SCE ) ( fanout3 X ) + USE SIGNAL ;
    - spare ( mystery9 Y ) + USE SIGNAL ;
    - state ( u_labeler.state_q Q ) ( u_axi.ready_q D ) ( u_axi.ready_q SCD ) ( rebuffer5 A ) + USE SIGNAL ;
    - state_buffered ( output2 A ) ( rebuffer5 X ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( u_core_rst.u_bypass S ) ( _001_ B ) ( mystery9 B ) + USE SIGNAL ;
    - zero ( u_core_rst.second_q SCD ) ( u_axi_rst.second_q SCD ) ( u_labeler.state_q SCD ) ( u_core_rst.second_q_7 L_LO ) + USE SIGNAL ;
END NETS
END DESIGN
