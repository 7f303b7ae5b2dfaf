# written by tests/cases/clock_tree/make_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN skate_spa ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 200000 ) ;
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + FIXED ( 0 100000 ) N ;
    - axi_clk + NET axi_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + FIXED ( 0 150000 ) N ;
END PINS
COMPONENTS 15 ;
    - clk_root sg13g2_buf_8 + PLACED ( 20000 100000 ) N ;
    - clk_a sg13g2_buf_4 + PLACED ( 80000 60000 ) N ;
    - clk_b sg13g2_buf_4 + PLACED ( 80000 140000 ) N ;
    - axi_root sg13g2_buf_4 + PLACED ( 30000 180000 ) N ;
    - sram RM_IHPSG13_2P_512x16_c2_bm_bist + PLACED ( 200000 20000 ) N ;
    - core_a_0 sg13g2_dfrbpq_1 + PLACED ( 100000 60000 ) N ;
    - core_a_1 sg13g2_dfrbpq_1 + PLACED ( 110000 60000 ) N ;
    - core_a_2 sg13g2_dfrbpq_1 + PLACED ( 120000 60000 ) N ;
    - core_a_3 sg13g2_dfrbpq_1 + PLACED ( 130000 60000 ) N ;
    - core_b_0 sg13g2_dfrbpq_1 + PLACED ( 100000 140000 ) N ;
    - core_b_1 sg13g2_dfrbpq_1 + PLACED ( 110000 140000 ) N ;
    - core_b_2 sg13g2_dfrbpq_1 + PLACED ( 120000 140000 ) N ;
    - core_b_3 sg13g2_dfrbpq_1 + PLACED ( 130000 140000 ) N ;
    - axi_0 sg13g2_dfrbpq_1 + PLACED ( 50000 180000 ) N ;
    - axi_1 sg13g2_dfrbpq_1 + PLACED ( 60000 180000 ) N ;
END COMPONENTS
NETS 6 ;
    - clk ( PIN clk ) ( clk_root A ) ;
    - clk_root_out ( clk_root X ) ( clk_a A ) ( clk_b A ) ( sram A_CLK ) ( sram B_CLK ) ;
    - clk_leaf_a ( clk_a X ) ( core_a_0 CLK ) ( core_a_1 CLK ) ( core_a_2 CLK ) ( core_a_3 CLK ) ;
    - clk_leaf_b ( clk_b X ) ( core_b_0 CLK ) ( core_b_1 CLK ) ( core_b_2 CLK ) ( core_b_3 CLK ) ;
    - axi_clk ( PIN axi_clk ) ( axi_root A ) ;
    - axi_leaf ( axi_root X ) ( axi_0 CLK ) ( axi_1 CLK ) ;
END NETS
END DESIGN
