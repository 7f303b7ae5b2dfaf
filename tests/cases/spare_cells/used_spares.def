# written by tests/cases/spare_cells/make_cases.py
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
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + FIXED ( 0 80000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + FIXED ( 0 120000 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + FIXED ( 0 140000 ) N ;
    - data_in + NET data_in + DIRECTION INPUT
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + FIXED ( 0 60000 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + FIXED ( 400000 60000 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + FIXED ( 400000 140000 ) N ;
END PINS
COMPONENTS 43 ;
    - clk_root sg13g2_buf_8 + PLACED ( 20000 100000 ) N ;
    - scan_en_buf sg13g2_buf_2 + PLACED ( 30000 120000 ) N ;
    - reg_0 sg13g2_sdfrbpq_1 + PLACED ( 60000 60000 ) N ;
    - and_0 sg13g2_and2_1 + PLACED ( 180000 100000 ) N ;
    - reg_1 sg13g2_sdfrbpq_1 + PLACED ( 250000 140000 ) N ;
    - out_inv sg13g2_inv_1 + PLACED ( 330000 60000 ) N ;
    - u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + PLACED ( 140000 150000 ) N ;
    - FILLER_0 sg13g2_fill_8 + PLACED ( 200000 190000 ) N ;
    - DECAP_0 sg13g2_decap_8 + PLACED ( 200000 5000 ) N ;
    - ANTENNA_0 sg13g2_antennanp + PLACED ( 200000 10000 ) N ;
    - tie_far sg13g2_tielo + PLACED ( 5000 195000 ) N ;
    - spare_g01_tie_lo sg13g2_tielo + PLACED ( 70000 95000 ) N ;
    - spare_g01_tie_hi sg13g2_tiehi + PLACED ( 90000 95000 ) N ;
    - spare_g01_clock_gate sg13g2_slgcp_1 + PLACED ( 110000 95000 ) N ;
    - spare_g01_gate_enable sg13g2_inv_1 + PLACED ( 130000 95000 ) N ;
    - spare_g01_flop_0 sg13g2_sdfrbpq_1 + PLACED ( 70000 98780 ) N ;
    - spare_g01_flop_1 sg13g2_sdfrbpq_1 + PLACED ( 90000 98780 ) N ;
    - spare_g01_nand2_0 sg13g2_nand2_1 + PLACED ( 110000 98780 ) N ;
    - spare_g01_nand2_1 sg13g2_nand2_1 + PLACED ( 130000 98780 ) N ;
    - spare_g01_nor2_0 sg13g2_nor2_1 + PLACED ( 70000 102560 ) N ;
    - spare_g01_nor2_1 sg13g2_nor2_1 + PLACED ( 90000 102560 ) N ;
    - spare_g01_inv_0 sg13g2_inv_1 + PLACED ( 110000 102560 ) N ;
    - spare_g01_inv_1 sg13g2_inv_1 + PLACED ( 130000 102560 ) N ;
    - spare_g01_ao21_0 sg13g2_a21o_1 + PLACED ( 70000 106340 ) N ;
    - spare_g01_mux2_0 sg13g2_mux2_1 + PLACED ( 90000 106340 ) N ;
    - spare_g01_xor2_0 sg13g2_xor2_1 + PLACED ( 110000 106340 ) N ;
    - spare_g01_buf4_0 sg13g2_buf_4 + PLACED ( 130000 106340 ) N ;
    - spare_g02_tie_lo sg13g2_tielo + PLACED ( 270000 95000 ) N ;
    - spare_g02_tie_hi sg13g2_tiehi + PLACED ( 290000 95000 ) N ;
    - spare_g02_clock_gate sg13g2_slgcp_1 + PLACED ( 310000 95000 ) N ;
    - spare_g02_gate_enable sg13g2_inv_1 + PLACED ( 330000 95000 ) N ;
    - spare_g02_flop_0 sg13g2_sdfrbpq_1 + PLACED ( 270000 98780 ) N ;
    - spare_g02_flop_1 sg13g2_sdfrbpq_1 + PLACED ( 290000 98780 ) N ;
    - spare_g02_nand2_0 sg13g2_nand2_1 + PLACED ( 310000 98780 ) N ;
    - spare_g02_nand2_1 sg13g2_nand2_1 + PLACED ( 330000 98780 ) N ;
    - spare_g02_nor2_0 sg13g2_nor2_1 + PLACED ( 270000 102560 ) N ;
    - spare_g02_nor2_1 sg13g2_nor2_1 + PLACED ( 290000 102560 ) N ;
    - spare_g02_inv_0 sg13g2_inv_1 + PLACED ( 310000 102560 ) N ;
    - spare_g02_inv_1 sg13g2_inv_1 + PLACED ( 330000 102560 ) N ;
    - spare_g02_ao21_0 sg13g2_a21o_1 + PLACED ( 270000 106340 ) N ;
    - spare_g02_mux2_0 sg13g2_mux2_1 + PLACED ( 290000 106340 ) N ;
    - spare_g02_xor2_0 sg13g2_xor2_1 + PLACED ( 310000 106340 ) N ;
    - spare_g02_buf4_0 sg13g2_buf_4 + PLACED ( 330000 106340 ) N ;
END COMPONENTS
NETS 26 ;
    - and_0_x ( and_0 X ) ( reg_1 D ) ;
    - change_next ( spare_g01_flop_0 D ) ( spare_g01_nand2_0 Y ) ;
    - change_reset ( spare_g01_flop_0 RESET_B ) ( spare_g01_inv_0 Y ) ;
    - clk ( PIN clk ) ( clk_root A ) ;
    - clk_leaf ( clk_root X ) ( reg_0 CLK ) ( reg_1 CLK ) ( spare_g01_clock_gate CLK ) ( spare_g02_clock_gate CLK ) ;
    - data_in ( PIN data_in ) ( reg_0 D ) ( and_0 B ) ( spare_g01_nand2_0 B ) ;
    - data_out ( PIN data_out ) ( out_inv Y ) ;
    - reg_0_q ( reg_0 Q ) ( and_0 A ) ( reg_1 SCD ) ( spare_g01_nand2_0 A ) ;
    - reg_1_q ( reg_1 Q ) ( out_inv A ) ( spare_g01_flop_0 SCD ) ;
    - rst_n ( PIN rst_n ) ( reg_0 RESET_B ) ( reg_1 RESET_B ) ( spare_g01_gate_enable A ) ( spare_g02_gate_enable A ) ;
    - scan_en ( PIN scan_en ) ( scan_en_buf A ) ( spare_g02_clock_gate SCE ) ( spare_g02_flop_0 SCE ) ( spare_g02_flop_1 SCE ) ;
    - scan_en_1 ( scan_en_buf X ) ( reg_0 SCE ) ( reg_1 SCE ) ( spare_g01_clock_gate SCE ) ( spare_g01_flop_0 SCE ) ( spare_g01_flop_1 SCE ) ;
    - scan_in ( PIN scan_in ) ( reg_0 SCD ) ;
    - scan_out ( PIN scan_out ) ( spare_g02_flop_1 Q ) ;
    - spare_g01_enable ( spare_g01_gate_enable Y ) ( spare_g01_inv_0 A ) ;
    - spare_g01_gclk ( spare_g01_clock_gate GCLK ) ( spare_g01_flop_0 CLK ) ( spare_g01_flop_1 CLK ) ;
    - spare_g01_hi ( spare_g01_tie_hi L_HI ) ( spare_g01_clock_gate GATE ) ( spare_g01_flop_1 RESET_B ) ( spare_g01_ao21_0 B1 ) ( spare_g01_mux2_0 A1 ) ( spare_g01_xor2_0 B ) ;
    - spare_g01_lo ( spare_g01_tie_lo L_LO ) ( spare_g01_flop_1 D ) ( spare_g01_nand2_1 A ) ( spare_g01_nand2_1 B ) ( spare_g01_nor2_0 A ) ( spare_g01_nor2_0 B ) ( spare_g01_nor2_1 A ) ( spare_g01_nor2_1 B ) ( spare_g01_inv_1 A ) ( spare_g01_ao21_0 A1 ) ( spare_g01_ao21_0 A2 ) ( spare_g01_mux2_0 A0 ) ( spare_g01_mux2_0 S ) ( spare_g01_xor2_0 A ) ( spare_g01_buf4_0 A ) ;
    - spare_g01_q0 ( spare_g01_flop_0 Q ) ( spare_g01_flop_1 SCD ) ;
    - spare_g01_q1 ( spare_g01_flop_1 Q ) ( spare_g02_flop_0 SCD ) ;
    - spare_g02_enable ( spare_g02_clock_gate GATE ) ( spare_g02_gate_enable Y ) ;
    - spare_g02_gclk ( spare_g02_clock_gate GCLK ) ( spare_g02_flop_0 CLK ) ( spare_g02_flop_1 CLK ) ;
    - spare_g02_hi ( spare_g02_tie_hi L_HI ) ( spare_g02_flop_0 RESET_B ) ( spare_g02_flop_1 RESET_B ) ( spare_g02_ao21_0 B1 ) ( spare_g02_mux2_0 A1 ) ( spare_g02_xor2_0 B ) ;
    - spare_g02_lo ( spare_g02_tie_lo L_LO ) ( spare_g02_flop_0 D ) ( spare_g02_flop_1 D ) ( spare_g02_nand2_0 A ) ( spare_g02_nand2_0 B ) ( spare_g02_nand2_1 A ) ( spare_g02_nand2_1 B ) ( spare_g02_nor2_0 A ) ( spare_g02_nor2_0 B ) ( spare_g02_nor2_1 A ) ( spare_g02_nor2_1 B ) ( spare_g02_inv_0 A ) ( spare_g02_inv_1 A ) ( spare_g02_ao21_0 A1 ) ( spare_g02_ao21_0 A2 ) ( spare_g02_mux2_0 A0 ) ( spare_g02_mux2_0 S ) ( spare_g02_xor2_0 A ) ( spare_g02_buf4_0 A ) ;
    - spare_g02_q0 ( spare_g02_flop_0 Q ) ( spare_g02_flop_1 SCD ) ;
    - tie_far_lo ( tie_far L_LO ) ;
END NETS
END DESIGN
