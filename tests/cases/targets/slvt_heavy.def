VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN adj_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 6 ;
- u_buffer0 BUFx4_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
- u_buffer1 BUFx4_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
- u_nand0 NAND2x1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
- u_nand1 NAND2x1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
- u_tap0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
- u_fill0 FILLER_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
END COMPONENTS
END DESIGN
