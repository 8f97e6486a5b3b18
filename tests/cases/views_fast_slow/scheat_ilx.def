# Small routed block for the read-back check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scheat_ilx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 9720 ) ;
PINS 9 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 240 )
        + FIXED ( 10020 0 ) N ;
    - lane_valid[0] + NET lane_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 240 )
        + FIXED ( 4020 0 ) N ;
    - lane_valid[1] + NET lane_valid[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 240 )
        + FIXED ( 14100 0 ) N ;
    - slot_valid[0] + NET slot_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 0 )
        + FIXED ( 4020 9720 ) N ;
    - slot_valid[1] + NET slot_valid[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 0 )
        + FIXED ( 14100 9720 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 240 12 )
        + FIXED ( 0 3036 ) N ;
    - ring_tx_valid + NET ring_tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 240 12 )
        + FIXED ( 0 6060 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -120 -3000 ) ( 120 3000 )
        + FIXED ( 6000 4860 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -120 -3000 ) ( 120 3000 )
        + FIXED ( 14000 4860 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER ;
    - VSS ( PIN VSS ) + USE GROUND ;
END SPECIALNETS
NETS 7 ;
    - core_clk ( PIN core_clk ) + USE SIGNAL ;
    - lane_valid[0] ( PIN lane_valid[0] ) + USE SIGNAL ;
    - lane_valid[1] ( PIN lane_valid[1] ) + USE SIGNAL ;
    - slot_valid[0] ( PIN slot_valid[0] ) + USE SIGNAL ;
    - slot_valid[1] ( PIN slot_valid[1] ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) + USE SIGNAL ;
    - ring_tx_valid ( PIN ring_tx_valid ) + USE SIGNAL ;
END NETS
END DESIGN
