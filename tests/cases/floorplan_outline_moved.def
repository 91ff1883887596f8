VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN herbarium_dqp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 171450 262980 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3095 BY 1 STEP 54 0 ;
ROW ROW_957 asap7sc7p5t 2160 260550 FS DO 3095 BY 1 STEP 54 0 ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
