# ------------------------------------------------------------------------------
# wgrad_top_pins.def
# Top pins with e_valid on the north edge
# ------------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wgrad_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;
PINS 5 ;
    - w_op_valid + NET w_op_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M6 ( -100 -16 ) ( 100 16 ) + PLACED ( 100 20016 ) N ;
    - e_valid + NET e_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + PLACED ( 80012 39900 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + PLACED ( 50012 39900 ) N ;
    - axi_awvalid + NET axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + PLACED ( 10012 39900 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + PLACED ( 40012 39900 ) N ;
END PINS
NETS 5 ;
    - w_op_valid ( PIN w_op_valid ) + USE SIGNAL ;
    - e_valid ( PIN e_valid ) + USE SIGNAL ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - axi_awvalid ( PIN axi_awvalid ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
