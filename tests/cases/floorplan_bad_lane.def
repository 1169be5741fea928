VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ciu_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 66096 108000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 1224 BY 1 STEP 54 0 ;
ROW ROW_399 asap7sc7p5t 0 107730 N DO 1224 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_tag_map fakeram7_256x32 + FIXED ( 0 30000 ) N ;
    - u_hold INVx1_ASAP7_75t_R + PLACED ( 9000 40000 ) N ;
    - u_meter.bucket_q SDFHx1_ASAP7_75t_R + PLACED ( 20000 50000 ) N ;
    - u_sync.first_stage SDFHx1_ASAP7_75t_R + PLACED ( 22000 50000 ) N ;
    - u_egress.credit_q SDFHx1_ASAP7_75t_R + PLACED ( 24000 50000 ) N ;
    - u_input.valid_q SDFHx1_ASAP7_75t_R + PLACED ( 26000 50000 ) N ;
END COMPONENTS
PINS 13 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -16 -144 ) ( 16 144 )
        + FIXED ( 0 5000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 2000 108000 ) S ;
    - hdr_valid + NET hdr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 40000 108000 ) S ;
    - hdr_ready + NET hdr_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 40000 0 ) N ;
    - line_valid + NET line_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -12 ) ( 12 12 )
        + PLACED ( 50000 108000 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 30000 108000 ) S ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 30500 108000 ) S ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 31000 108000 ) S ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 31500 108000 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 32000 108000 ) S ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 32500 108000 ) S ;
    - scan_out[2] + NET scan_in[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 33000 108000 ) S ;
    - scan_out[3] + NET scan_in[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 33500 108000 ) S ;
END PINS
NETS 8 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_meter.bucket_q SI ) + USE SIGNAL ;
    - chain_0_1 ( u_meter.bucket_q QN ) ( u_sync.first_stage SI ) + USE SIGNAL ;
    - scan_out[0] ( u_sync.first_stage QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_egress.credit_q SI ) + USE SIGNAL ;
    - chain_1_1 ( u_egress.credit_q QN ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( PIN scan_out[3] ) + USE SIGNAL ;
END NETS
END DESIGN
