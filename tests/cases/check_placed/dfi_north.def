VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hte_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10260 ) ;
COMPONENTS 1 ;
    - flop0 SDFHx1_ASAP7_75t_R + PLACED ( 5000 2160 ) N ;
END COMPONENTS
PINS 9 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M6 ( -100 -144 ) ( 100 144 ) + FIXED ( 10000 1000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M6 ( -100 -144 ) ( 100 144 ) + FIXED ( 10000 3000 ) N ;
    - clk_hi + NET clk_hi + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 9900 10260 ) S ;
    - clk_lo + NET clk_lo + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 10100 10260 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 2000 10260 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 18000 10260 ) S ;
    - dfi_pc0_row_valid + NET dfi_pc0_row_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 1000 0 ) N ;
    - dfi_pc0_wrdata[0] + NET dfi_pc0_wrdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 3000 10260 ) S ;
    - dfi_pc0_rddata[0] + NET dfi_pc0_rddata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 5000 0 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 1000 ) ( 20000 1000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 0 3000 ) ( 20000 3000 ) ;
END SPECIALNETS
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop0 QN ) + USE SIGNAL ;
END NETS
END DESIGN
