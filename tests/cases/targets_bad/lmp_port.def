VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lmp_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240000 150000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4360 BY 1 STEP 54 0 ;
ROW ROW_546 asap7sc7p5t 2160 147570 FS DO 4360 BY 1 STEP 54 0 ;
TRACKS X 16 DO 3750 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 2343 STEP 64 LAYER M7 ;
COMPONENTS 5 ;
    - u_mig lmp_mig + FIXED ( 115344 37800 ) N ;
    - u_sq_in/data_reg\[0\] SDFHx1_ASAP7_75t_SL + PLACED ( 60000 10000 ) N ;
    - u_sq_in/_100_ NAND2x1_ASAP7_75t_SL + PLACED ( 61000 10000 ) N ;
    - u_sq_in/_101_ BUFx2_ASAP7_75t_SL + PLACED ( 62000 10000 ) N ;
    - u_sq_in/_102_ INVx1_ASAP7_75t_R + PLACED ( 63000 10000 ) N ;
END COMPONENTS
BLOCKAGES 5 ;
    - LAYER M7 RECT ( 0 0 ) ( 16000 150000 ) ;
    - LAYER M7 RECT ( 48000 0 ) ( 64000 150000 ) ;
    - LAYER M7 RECT ( 96000 0 ) ( 112000 150000 ) ;
    - LAYER M7 RECT ( 144000 0 ) ( 160000 150000 ) ;
    - LAYER M7 RECT ( 192000 0 ) ( 200000 150000 ) ;
END BLOCKAGES
NETS 1 ;
    - fab_sq_valid ( u_sq_in/_100_ A ) ( u_sq_in/_101_ Y ) + USE SIGNAL
      + ROUTED M6 ( 7984 20016 ) VIA67
      NEW M7 ( 7984 20016 ) ( * 60016 )
      NEW M6 ( 7984 60016 ) VIA67 ;
END NETS
END DESIGN
