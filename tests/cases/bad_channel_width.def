VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_channel_width ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 417150 278100 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 7685 BY 1 STEP 54 0 ;
ROW ROW_1021 asap7sc7p5t 1080 276750 N DO 7685 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
- g_bank_0 tic_bank + PLACED ( 7776 12960 ) FS ;
- g_bank_1 tic_bank + PLACED ( 109728 12960 ) FS ;
- g_bank_2 tic_bank + PLACED ( 218180 12960 ) FS ;
- g_bank_3 tic_bank + PLACED ( 320132 12960 ) FS ;
- g_bank_4 tic_bank + PLACED ( 7776 147690 ) N ;
- g_bank_5 tic_bank + PLACED ( 109728 147690 ) N ;
- g_bank_6 tic_bank + PLACED ( 218180 147690 ) N ;
- g_bank_7 tic_bank + PLACED ( 320132 147690 ) N ;
END COMPONENTS
END DESIGN
