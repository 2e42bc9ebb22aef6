VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN banned_design ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 2160 ) ;
COMPONENTS 6 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 270 ) N ;
    - gate_0 A2O1A1Ixp33_ASAP7_75t_R + PLACED ( 432 270 ) N ;
    - gate_1 NAND2xp5_ASAP7_75t_R + PLACED ( 864 270 ) N ;
    - filler_0 FILLERxp5_ASAP7_75t_SL + PLACED ( 1080 270 ) N ;
    - filler_1 FILLERxp5_ASAP7_75t_R + PLACED ( 1134 270 ) N ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 540 ) FS ;
END COMPONENTS
END DESIGN
