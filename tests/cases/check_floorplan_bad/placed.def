# Bank group with one SRAM turned and unguarded, a row in its keep-out,
# a lane port on the wrong edge, a south pin on M3, a pin off its track,
# an open scan enable and a wire above M6
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acb_bank_group ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 190080 100416 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 3480 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 99900 N DO 3480 BY 1 STEP 54 0 ;
TRACKS X 12 DO 3960 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 2092 STEP 48 LAYER M4 ;
TRACKS X 9 DO 5280 STEP 36 LAYER M3 ;
COMPONENTS 2 ;
- bank_0 fakeram_256x64 + FIXED ( 1104 58128 ) S ;
- flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 17900 60000 ) N ;
END COMPONENTS
PINS 3 ;
- lane_req_data[300] + NET lane_req_data[300] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 288 ) + PLACED ( 87756 0 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M3 ( -9 0 ) ( 9 216 ) + PLACED ( 95049 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 288 ) + PLACED ( 100000 0 ) N ;
END PINS
NETS 3 ;
- lane_req_data[300] ( PIN lane_req_data[300] ) ( flop_0 D )
  + ROUTED M7 ( 87756 0 ) ( 87756 60000 ) ;
- clk ( PIN clk ) ( flop_0 CLK ) ;
- scan_en ( PIN scan_en ) ;
END NETS
END DESIGN
