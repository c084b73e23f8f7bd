VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_utilization ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 29160 29160 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 1080 27810 N DO 500 BY 1 STEP 54 0 ;
COMPONENTS 60 ;
- u_macro_0 fakeram_32x46 + PLACED ( 1080 1080 ) N ;
- u_macro_1 fakeram_32x46 + PLACED ( 7560 1080 ) N ;
- u_macro_2 fakeram_32x46 + PLACED ( 14040 1080 ) N ;
- u_macro_3 fakeram_32x46 + PLACED ( 20520 1080 ) N ;
- u_macro_4 fakeram_32x46 + PLACED ( 1080 12960 ) N ;
- u_macro_5 fakeram_32x46 + PLACED ( 7560 12960 ) N ;
- u_flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 25920 ) N ;
- u_flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 25920 ) N ;
- u_flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 25920 ) N ;
- u_flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 25920 ) N ;
- u_flop_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 25920 ) N ;
- u_flop_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 25920 ) N ;
- u_flop_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 25920 ) N ;
- u_flop_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 25920 ) N ;
- u_flop_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 9720 25920 ) N ;
- u_flop_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 25920 ) N ;
- u_flop_10 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 25920 ) N ;
- u_flop_11 DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 25920 ) N ;
- u_flop_12 DFFHQNx1_ASAP7_75t_R + PLACED ( 14040 25920 ) N ;
- u_flop_13 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 25920 ) N ;
- u_flop_14 DFFHQNx1_ASAP7_75t_R + PLACED ( 16200 25920 ) N ;
- u_flop_15 DFFHQNx1_ASAP7_75t_R + PLACED ( 17280 25920 ) N ;
- u_flop_16 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 25920 ) N ;
- u_flop_17 DFFHQNx1_ASAP7_75t_R + PLACED ( 19440 25920 ) N ;
- u_flop_18 DFFHQNx1_ASAP7_75t_R + PLACED ( 20520 25920 ) N ;
- u_flop_19 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 25920 ) N ;
- u_flop_20 DFFHQNx1_ASAP7_75t_R + PLACED ( 22680 25920 ) N ;
- u_flop_21 DFFHQNx1_ASAP7_75t_R + PLACED ( 23760 25920 ) N ;
- u_flop_22 DFFHQNx1_ASAP7_75t_R + PLACED ( 24840 25920 ) N ;
- u_flop_23 DFFHQNx1_ASAP7_75t_R + PLACED ( 25920 25920 ) N ;
- u_flop_24 DFFHQNx1_ASAP7_75t_R + PLACED ( 27000 25920 ) N ;
- u_flop_25 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 26190 ) N ;
- u_flop_26 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 26190 ) N ;
- u_flop_27 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 26190 ) N ;
- u_flop_28 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 26190 ) N ;
- u_flop_29 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 26190 ) N ;
- u_flop_30 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 26190 ) N ;
- u_flop_31 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 26190 ) N ;
- u_flop_32 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 26190 ) N ;
- u_flop_33 DFFHQNx1_ASAP7_75t_R + PLACED ( 9720 26190 ) N ;
- u_flop_34 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 26190 ) N ;
- u_flop_35 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 26190 ) N ;
- u_flop_36 DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 26190 ) N ;
- u_flop_37 DFFHQNx1_ASAP7_75t_R + PLACED ( 14040 26190 ) N ;
- u_flop_38 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 26190 ) N ;
- u_flop_39 DFFHQNx1_ASAP7_75t_R + PLACED ( 16200 26190 ) N ;
- u_flop_40 DFFHQNx1_ASAP7_75t_R + PLACED ( 17280 26190 ) N ;
- u_flop_41 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 26190 ) N ;
- u_flop_42 DFFHQNx1_ASAP7_75t_R + PLACED ( 19440 26190 ) N ;
- u_flop_43 DFFHQNx1_ASAP7_75t_R + PLACED ( 20520 26190 ) N ;
- u_flop_44 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 26190 ) N ;
- u_flop_45 DFFHQNx1_ASAP7_75t_R + PLACED ( 22680 26190 ) N ;
- u_flop_46 DFFHQNx1_ASAP7_75t_R + PLACED ( 23760 26190 ) N ;
- u_flop_47 DFFHQNx1_ASAP7_75t_R + PLACED ( 24840 26190 ) N ;
- u_flop_48 DFFHQNx1_ASAP7_75t_R + PLACED ( 25920 26190 ) N ;
- u_flop_49 DFFHQNx1_ASAP7_75t_R + PLACED ( 27000 26190 ) N ;
- u_tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 24300 ) N ;
- u_tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 1080 24570 ) N ;
- u_tap_2 TAPCELL_ASAP7_75t_R + PLACED ( 1080 24840 ) N ;
- u_tap_3 TAPCELL_ASAP7_75t_R + PLACED ( 1080 25110 ) N ;
END COMPONENTS
END DESIGN
