# A floorplan with rst_n on the north edge instead of the west edge.
# expect: FAIL pin_sides: .*rst_n on north, expected west
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clapboard ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150282 100170 ) ;

ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_354 asap7sc7p5t 2160 97740 FS DO 2703 BY 1 STEP 54 0 ;

COMPONENTS 8 ;
- u_scoreboard.u_record_bank_0.u_macro fakeregfile_64x64 + FIXED ( 2160 36720 ) FN ;
- u_scoreboard.u_record_bank_1.u_macro fakeregfile_64x64 + FIXED ( 30186 36720 ) N ;
- u_scoreboard.u_record_bank_2.u_macro fakeregfile_64x64 + FIXED ( 38556 36720 ) FN ;
- u_scoreboard.u_record_bank_3.u_macro fakeregfile_64x64 + FIXED ( 66582 36720 ) N ;
- u_retire.u_descriptor_bank_0.u_macro fakeregfile_64x64 + FIXED ( 75168 2160 ) FN ;
- u_retire.u_descriptor_bank_1.u_macro fakeregfile_64x64 + FIXED ( 90018 2160 ) FN ;
- u_retire.u_descriptor_bank_2.u_macro fakeregfile_64x64 + FIXED ( 104868 2160 ) FN ;
- u_retire.u_descriptor_bank_3.u_macro fakeregfile_64x64 + FIXED ( 119718 2160 ) FN ;
END COMPONENTS

PINS 5 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M6 ( 0 -16 ) ( 400 16 ) + FIXED ( 0 6160 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -400 ) ( 12 0 ) + FIXED ( 60012 100170 ) N ;
- req_valid[0] + NET req_valid[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -400 ) ( 12 0 ) + FIXED ( 4012 100170 ) N ;
- rel_valid[0] + NET rel_valid[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -400 -12 ) ( 0 12 ) + FIXED ( 150282 46092 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 400 ) + FIXED ( 14028 0 ) N ;
END PINS

NETS 5 ;
- clk ( PIN clk ) ;
- rst_n ( PIN rst_n ) ;
- req_valid[0] ( PIN req_valid[0] ) ;
- rel_valid[0] ( PIN rel_valid[0] ) ;
- scan_en ( PIN scan_en ) ;
END NETS

END DESIGN
