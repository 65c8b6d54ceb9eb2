VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ncs_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 168048 251100 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 3072 BY 1 STEP 54 0 ;
ROW ROW_921 asap7sc7p5t 1080 249750 N DO 3072 BY 1 STEP 54 0 ;
END DESIGN
