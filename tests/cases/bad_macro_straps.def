VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_macro_straps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
COMPONENTS 3 ;
    - clear_macro fakeram_256x64 + FIXED ( 2000 1000 ) N ;
    - strap_on_west_pins fakeram_256x64 + FIXED ( 20160 1000 ) N ;
    - strap_near_east_pins fakeram7_256x32 + FIXED ( 40000 1000 ) FN ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 20220 1000 ) ( 20220 49000 )
      NEW M5 120 + SHAPE STRIPE ( 48500 1000 ) ( 48500 49000 )
      NEW M5 120 + SHAPE STRIPE ( 10000 1000 ) ( 10000 49000 ) ;
END SPECIALNETS
END DESIGN
