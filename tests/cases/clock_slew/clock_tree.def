VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_tree ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 5 ;
    - root sg13g2_buf_1 ;
    - gate sg13g2_slgcp_1 ;
    - flop_a sg13g2_dfrbpq_1 ;
    - flop_b sg13g2_dfrbpq_1 ;
    - flop_c sg13g2_dfrbpq_1 ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( root A ) + USE CLOCK ;
    - clk_root ( root X ) ( gate CLK ) ( flop_a CLK ) ( flop_b CLK ) + USE CLOCK ;
    - clk_gated ( gate GCLK ) ( flop_c CLK ) + USE CLOCK ;
    - rst_n ( PIN rst_n ) ( flop_a RESET_B ) ( flop_b RESET_B ) ( flop_c RESET_B ) ;
    - enable ( PIN enable ) ( gate GATE ) ( gate SCE ) ;
    - d ( PIN d ) ( flop_a D ) ;
    - a_to_b ( flop_a Q ) ( flop_b D ) ( flop_c D ) ;
    - q ( flop_b Q ) ( PIN q ) ;
END NETS
END DESIGN
