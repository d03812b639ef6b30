VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lmp_mig ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 116208 103680 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2112 BY 1 STEP 54 0 ;
ROW ROW_375 asap7sc7p5t 1080 102330 FS DO 2112 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_tx/crc_reg\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 5000 5000 ) N ;
    - u_tx/_10_ NAND2x1_ASAP7_75t_SL + PLACED ( 5500 5000 ) N ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
