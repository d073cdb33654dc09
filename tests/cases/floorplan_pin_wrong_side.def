# det_llr_valid moved from the west edge to the east edge; the floorplan check must fail on it
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ldpc_decoder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 496368 324000 ) ;
PINS 4 ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 94956 323958 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 27036 42 ) N ;
    - dec_valid + NET dec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 496326 120876 ) N ;
    - det_llr_valid + NET det_llr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 496326 213900 ) N ;
END PINS
NETS 4 ;
    - apb_psel ( PIN apb_psel ) ;
    - clk ( PIN clk ) ;
    - dec_valid ( PIN dec_valid ) ;
    - det_llr_valid ( PIN det_llr_valid ) ;
END NETS
END DESIGN
