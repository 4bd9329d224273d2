VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_report_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 9 ;
    - slvt_0 FAx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - lvt_0 AO21x1_ASAP7_75t_L + PLACED ( 1080 2160 ) FS ;
    - rvt_0 INVx1_ASAP7_75t_R + PLACED ( 1080 3240 ) N ;
    - rvt_1 SDFHx1_ASAP7_75t_R + PLACED ( 3240 3240 ) N ;
    - mystery_0 INVx1_ASAP7_75t_XL + PLACED ( 5400 3240 ) N ;
    - mystery_1 BUFFER_OF_NO_KIT + PLACED ( 7560 3240 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 12000 1080 ) N ;
    - macro_0 fakeram7_256x32 + FIXED ( 20000 5000 ) N ;
END COMPONENTS
END DESIGN
