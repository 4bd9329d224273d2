VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_mix_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 14 ;
    - slvt_0 FAx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - slvt_1 FAx1_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - slvt_2 XOR2x2_ASAP7_75t_SL + PLACED ( 5400 1080 ) N ;
    - slvt_3 INVx2_ASAP7_75t_SL + PLACED ( 7560 1080 ) N ;
    - slvt_4 BUFx4_ASAP7_75t_SL
      + PLACED ( 9720 1080 ) N ;
    - lvt_0 AO21x1_ASAP7_75t_L + PLACED ( 1080 2160 ) FS ;
    - lvt_1 NAND2x1_ASAP7_75t_L + PLACED ( 3240 2160 ) FS ;
    - lvt_2 SDFHx1_ASAP7_75t_L + PLACED ( 5400 2160 ) FS ;
    - rvt_0 INVx1_ASAP7_75t_R + PLACED ( 1080 3240 ) N ;
    - rvt_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 3240 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 0 2160 ) FS ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 12000 1080 ) N ;
    - macro_0 fakeram7_256x32 + FIXED ( 20000 5000 ) N ;
END COMPONENTS
END DESIGN
