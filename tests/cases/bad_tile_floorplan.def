VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN txc_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3600 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 198650 FS DO 3600 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- u_map0.u_macro fakeram_256x128 + PLACED ( 20000 2000 ) N ;
- u_map1.u_macro fakeram_256x128 + PLACED ( 20000 86000 ) N ;
- u_ep_bank0.u_macro fakeram_256x64 + PLACED ( 100000 2000 ) S ;
- u_lane0.inverter INVx1_ASAP7_75t_R + PLACED ( 37000 2160 ) N ;
- u_lane0.state DFFHQNx1_ASAP7_75t_R + PLACED ( 60000 1080 ) N ;
END COMPONENTS
PINS 2 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 50000 0 ) N ;
- feed_valid + NET feed_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M7 ( -16 -48 ) ( 16 0 ) + PLACED ( 60000 200000 ) N ;
END PINS
NETS 2 ;
- clk ( PIN clk ) ( u_lane0.state CLK ) ;
- feed_valid ( PIN feed_valid ) ( u_lane0.inverter A ) ;
END NETS
END DESIGN
