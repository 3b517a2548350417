VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN moved_outline ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 276156 157140 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 5034 BY 1 STEP 54 0 ;
ROW ROW_565 asap7sc7p5t 2160 154710 FS DO 5034 BY 1 STEP 54 0 ;
END DESIGN
