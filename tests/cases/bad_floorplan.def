VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ebu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 8100 N DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
- u_group0.u_sram_bank0.u_macro fakeram_256x128 + FIXED ( 10000 10000 ) S ;
- u_lookup_buffer BUFx2_ASAP7_75t_R + PLACED ( 27000 8100 ) N ;
END COMPONENTS
PINS 2 ;
- lk_valid + NET lk_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -12 ) ( 12 12 )
    + PLACED ( 99988 50004 ) N ;
- fill_data[0] + NET fill_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M9 ( -20 -20 ) ( 20 20 )
    + PLACED ( 50036 20 ) N ;
END PINS
NETS 2 ;
- lk_valid ( PIN lk_valid ) ;
- fill_data[0] ( PIN fill_data[0] ) ;
END NETS
END DESIGN
