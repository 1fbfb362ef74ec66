# A clock tree with its trunk on M2 and M3, a leaf of 25 flops behind a slow
# wire (see check_clock_tree.spef), and a flop that the clock never reaches.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 40000 ) ;
COMPONENTS 36 ;
    - root BUFx4_ASAP7_75t_L + PLACED ( 2000 2160 ) N ;
    - tap_0 BUFx4_ASAP7_75t_L + PLACED ( 10000 9990 ) N ;
    - tap_1 BUFx4_ASAP7_75t_L + PLACED ( 20000 9990 ) N ;
    - gate ICGx1_ASAP7_75t_L + PLACED ( 11000 12960 ) N ;
    - reg_0_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 12000 15120 ) N ;
    - reg_0_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 12000 15930 ) N ;
    - reg_g_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 14000 17010 ) N ;
    - reg_g_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 14000 17820 ) N ;
    - reg_g_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 14000 18630 ) N ;
    - reg_1_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 22000 12150 ) N ;
    - reg_1_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 22000 12690 ) N ;
    - reg_1_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 22000 13230 ) N ;
    - reg_1_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 22000 13770 ) N ;
    - reg_1_4 DFFHQNx1_ASAP7_75t_L + PLACED ( 22000 14310 ) N ;
    - reg_1_5 DFFHQNx1_ASAP7_75t_L + PLACED ( 22000 14850 ) N ;
    - reg_1_6 DFFHQNx1_ASAP7_75t_L + PLACED ( 22000 15390 ) N ;
    - reg_1_7 DFFHQNx1_ASAP7_75t_L + PLACED ( 22000 15930 ) N ;
    - reg_1_8 DFFHQNx1_ASAP7_75t_L + PLACED ( 22000 16470 ) N ;
    - reg_1_9 DFFHQNx1_ASAP7_75t_L + PLACED ( 22000 17010 ) N ;
    - reg_1_10 DFFHQNx1_ASAP7_75t_L + PLACED ( 22000 17550 ) N ;
    - reg_1_11 DFFHQNx1_ASAP7_75t_L + PLACED ( 22000 18090 ) N ;
    - reg_1_12 DFFHQNx1_ASAP7_75t_L + PLACED ( 22000 18630 ) N ;
    - reg_1_13 DFFHQNx1_ASAP7_75t_L + PLACED ( 22000 19170 ) N ;
    - reg_1_14 DFFHQNx1_ASAP7_75t_L + PLACED ( 22000 19710 ) N ;
    - reg_1_15 DFFHQNx1_ASAP7_75t_L + PLACED ( 22000 20250 ) N ;
    - reg_1_16 DFFHQNx1_ASAP7_75t_L + PLACED ( 22000 20790 ) N ;
    - reg_1_17 DFFHQNx1_ASAP7_75t_L + PLACED ( 22000 21330 ) N ;
    - reg_1_18 DFFHQNx1_ASAP7_75t_L + PLACED ( 22000 21870 ) N ;
    - reg_1_19 DFFHQNx1_ASAP7_75t_L + PLACED ( 22000 22410 ) N ;
    - reg_1_20 DFFHQNx1_ASAP7_75t_L + PLACED ( 22000 22950 ) N ;
    - reg_1_21 DFFHQNx1_ASAP7_75t_L + PLACED ( 22000 23490 ) N ;
    - reg_1_22 DFFHQNx1_ASAP7_75t_L + PLACED ( 22000 24030 ) N ;
    - reg_1_23 DFFHQNx1_ASAP7_75t_L + PLACED ( 22000 24570 ) N ;
    - reg_1_24 DFFHQNx1_ASAP7_75t_L + PLACED ( 22000 25110 ) N ;
    - bank fakeregfile_64x64 + PLACED ( 38000 2160 ) N ;
    - reg_loose DFFHQNx1_ASAP7_75t_L + PLACED ( 30000 35100 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M6 ( 0 -40 ) ( 200 40 )
        + FIXED ( 0 2295 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( root A ) + USE CLOCK
      + ROUTED M6 ( 0 2295 ) ( 2027 * )
      NEW M2 ( 2027 2295 ) ( 2100 * )
      NEW M1 ( 2027 2295 ) VIA12
      NEW M2 ( 2027 2295 ) VIA23
      NEW M3 ( 2027 2295 ) VIA34
      NEW M4 ( 2027 2295 ) VIA45
      NEW M5 ( 2027 2295 ) VIA56 ;
    - trunk ( root Y ) ( tap_0 A ) ( tap_1 A ) ( gate CLK ) + USE CLOCK
      + ROUTED M3 ( 2300 2295 ) ( * 10100 )
      NEW M2 ( 2300 10100 ) ( 20030 * )
      NEW M3 ( 11000 10100 ) ( * 13100 ) ;
    - leaf_0 ( tap_0 Y ) ( bank rclk ) ( bank wclk ) ( reg_0_0 CLK ) ( reg_0_1 CLK ) + USE CLOCK ;
    - gated ( gate GCLK ) ( reg_g_0 CLK ) ( reg_g_1 CLK ) ( reg_g_2 CLK ) + USE CLOCK ;
    - leaf_1 ( tap_1 Y )
      ( reg_1_0 CLK )
      ( reg_1_1 CLK )
      ( reg_1_2 CLK )
      ( reg_1_3 CLK )
      ( reg_1_4 CLK )
      ( reg_1_5 CLK )
      ( reg_1_6 CLK )
      ( reg_1_7 CLK )
      ( reg_1_8 CLK )
      ( reg_1_9 CLK )
      ( reg_1_10 CLK )
      ( reg_1_11 CLK )
      ( reg_1_12 CLK )
      ( reg_1_13 CLK )
      ( reg_1_14 CLK )
      ( reg_1_15 CLK )
      ( reg_1_16 CLK )
      ( reg_1_17 CLK )
      ( reg_1_18 CLK )
      ( reg_1_19 CLK )
      ( reg_1_20 CLK )
      ( reg_1_21 CLK )
      ( reg_1_22 CLK )
      ( reg_1_23 CLK )
      ( reg_1_24 CLK )
      + USE CLOCK ;
END NETS
END DESIGN
