VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ncs_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 169668 253530 ) ;
ROW ROW_1 asap7sc7p5t 1080 1080 FS DO 3102 BY 1 STEP 54 0 ;
ROW ROW_931 asap7sc7p5t 1080 252180 N DO 3102 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_sss.g_group\[0\].u_group.g_lane\[0\].u_lane.sum_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 120474 16200 ) N ;
    - u_sss.g_group\[2\].u_group.g_lane\[7\].u_lane.sum_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 60048 126360 ) FS ;
    - u_sss.u_metric_path.cross_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 40014 126360 ) FS ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 117480 1080 ) ( 117480 252450 )
      NEW M5 120 + SHAPE STRIPE ( 166080 1080 ) ( 166080 252450 )
      NEW M6 288 + SHAPE STRIPE ( 1080 15093 ) ( 168588 15093 )
      NEW M6 288 + SHAPE STRIPE ( 1080 128493 ) ( 168588 128493 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M5 120 + SHAPE STRIPE ( 117672 1080 ) ( 117672 252450 )
      NEW M5 120 + SHAPE STRIPE ( 166272 1080 ) ( 166272 252450 )
      NEW M6 288 + SHAPE STRIPE ( 1080 15477 ) ( 168588 15477 )
      NEW M6 288 + SHAPE STRIPE ( 1080 128877 ) ( 168588 128877 ) ;
END SPECIALNETS
END DESIGN
