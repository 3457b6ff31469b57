VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2160 ) ;
COMPONENTS 13 ;
    - tap_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 10584 0 ) FN ;
    - tap_2 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 1080 ) FS ;
    - tap_3 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 10584 1080 ) S ;
    - fill_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 9720 1080 ) FS ;
    - register_0 SDFHx1_ASAP7_75t_L + PLACED ( 216 0 ) N ;
    - register_1 SDFHx1_ASAP7_75t_L + PLACED ( 216 1080 ) FS ;
    - inverter_0 INVx1_ASAP7_75t_L + PLACED ( 4536 0 ) N ;
    - nand_0 NAND2x1_ASAP7_75t_L + PLACED ( 4860 0 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 4536 1080 ) FS ;
    - xnor_0 XNOR2x1_ASAP7_75t_SL
      + PLACED ( 5940 0 ) N ;
    - xnor_1 XNOR2x1_ASAP7_75t_SL + PLACED ( 5940 1080 ) FS ;
    - memory_0 fakeram7_256x34 + FIXED ( 7000 0 ) N ;
END COMPONENTS
END DESIGN
