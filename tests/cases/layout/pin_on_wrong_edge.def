VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ncs_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 169668 253530 ) ;
ROW ROW_1 asap7sc7p5t 1080 1080 FS DO 3102 BY 1 STEP 54 0 ;
ROW ROW_931 asap7sc7p5t 1080 252180 N DO 3102 BY 1 STEP 54 0 ;
PINS 6 ;
    - fe_valid + NET fe_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 48 12 )
        + PLACED ( 169620 5340 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 48 12 )
        + PLACED ( 169620 126732 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 48 12 )
        + PLACED ( 169620 125196 ) N ;
    - irq + NET irq + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 48 12 )
        + PLACED ( 169620 92172 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 48 12 )
        + PLACED ( 169620 130716 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + PLACED ( 3204 48 ) N ;
END PINS
END DESIGN
