# Three of the five logic cells are SLVT, and the fill, decap and taps around
# them are LVT.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN repaired ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 14 ;
    - buffer_0 BUFx4_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - buffer_1 BUFx4_ASAP7_75t_SL + PLACED ( 1080 1350 ) FS ;
    - flop_0 DFFHQNx1_ASAP7_75t_SL + PLACED ( 1080 1620 ) N ;
    - inverter_0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1890 ) FS ;
    - tie_0 TIEHIx1_ASAP7_75t_L + PLACED ( 1080 2160 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 3000 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + FIXED ( 3000 1350 ) FS ;
    - fill_0 FILLER_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - fill_1 FILLER_ASAP7_75t_L + PLACED ( 4000 1350 ) FS ;
    - fill_2 FILLERxp5_ASAP7_75t_L + PLACED ( 4000 1620 ) N ;
    - decap_0 DECAPx1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - decap_1 DECAPx2_ASAP7_75t_L + PLACED ( 5000 1350 ) FS ;
    - decap_2 DECAPx4_ASAP7_75t_L + PLACED ( 5000 1620 ) N ;
    - decap_3 DECAPx10_ASAP7_75t_L + PLACED ( 5000 1890 ) FS ;
END COMPONENTS
END DESIGN
