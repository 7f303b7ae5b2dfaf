# written by tests/cases/clock_trunk/make_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN skate_spa ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 200000 ) ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER Metal1 WIDTH 320 SPACING 360
      + LAYER Metal2 WIDTH 400 SPACING 420
      + LAYER Metal3 WIDTH 400 SPACING 420
      + LAYER Metal4 WIDTH 400 SPACING 420
      + LAYER Metal5 WIDTH 400 SPACING 420
      + LAYER TopMetal1 WIDTH 3280 SPACING 3280
      + LAYER TopMetal2 WIDTH 4000 SPACING 4000 ;
END NONDEFAULTRULES
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + FIXED ( 0 100000 ) N ;
    - axi_clk + NET axi_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + FIXED ( 0 150000 ) N ;
END PINS
COMPONENTS 7 ;
    - clk_root sg13g2_buf_8 + PLACED ( 20000 100000 ) N ;
    - clk_a sg13g2_buf_4 + PLACED ( 80000 60000 ) N ;
    - clk_b sg13g2_buf_4 + PLACED ( 80000 140000 ) N ;
    - axi_delay sg13g2_buf_2 + PLACED ( 15000 150000 ) N ;
    - axi_root sg13g2_buf_4 + PLACED ( 30000 150000 ) N ;
    - axi_a sg13g2_buf_2 + PLACED ( 80000 150000 ) N ;
    - axi_b sg13g2_buf_2 + PLACED ( 80000 180000 ) N ;
END COMPONENTS
NETS 5 ;
    - clk ( PIN clk ) ( clk_root A ) + USE CLOCK + NONDEFAULTRULE clock_trunk + ROUTED Metal3 ( 0 100000 ) ( 20000 * ) ;
    - clk_trunk ( clk_root X ) ( clk_a A ) ( clk_b A ) + USE CLOCK + NONDEFAULTRULE clock_trunk + ROUTED Metal3 ( 20000 100000 ) ( 80000 * ) NEW Metal3 ( 80000 60000 ) ( 80000 140000 ) ;
    - axi_clk ( PIN axi_clk ) ( axi_delay A ) + USE CLOCK + NONDEFAULTRULE clock_trunk + ROUTED Metal3 ( 0 150000 ) ( 15000 * ) ;
    - axi_delayed ( axi_delay X ) ( axi_root A ) + USE CLOCK + NONDEFAULTRULE clock_trunk + ROUTED Metal3 TAPER ( 15000 150000 ) ( 15750 * ) NEW Metal3 TAPER ( 15750 150000 ) ( 16500 * ) NEW Metal3 TAPER ( 16500 150000 ) ( 17250 * ) NEW Metal3 TAPER ( 17250 150000 ) ( 18000 * ) NEW Metal3 TAPER ( 18000 150000 ) ( 18750 * ) NEW Metal3 TAPER ( 18750 150000 ) ( 19500 * ) NEW Metal3 TAPER ( 19500 150000 ) ( 20250 * ) NEW Metal3 TAPER ( 20250 150000 ) ( 21000 * ) NEW Metal3 TAPER ( 21000 150000 ) ( 21750 * ) NEW Metal3 TAPER ( 21750 150000 ) ( 22500 * ) NEW Metal3 TAPER ( 22500 150000 ) ( 23250 * ) NEW Metal3 TAPER ( 23250 150000 ) ( 24000 * ) NEW Metal3 TAPER ( 24000 150000 ) ( 24750 * ) NEW Metal3 TAPER ( 24750 150000 ) ( 25500 * ) NEW Metal3 TAPER ( 25500 150000 ) ( 26250 * ) NEW Metal3 TAPER ( 26250 150000 ) ( 27000 * ) NEW Metal3 TAPER ( 27000 150000 ) ( 27750 * ) NEW Metal3 TAPER ( 27750 150000 ) ( 28500 * ) NEW Metal3 TAPER ( 28500 150000 ) ( 29250 * ) NEW Metal3 TAPER ( 29250 150000 ) ( 30000 * ) ;
    - axi_trunk ( axi_root X ) ( axi_a A ) ( axi_b A ) + USE CLOCK + NONDEFAULTRULE clock_trunk + ROUTED Metal3 ( 30000 150000 ) ( 80000 * ) NEW Metal3 ( 80000 150000 ) ( 80000 180000 ) ;
END NETS
END DESIGN
