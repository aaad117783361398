# A partition floorplan that breaks the plan, for the floorplan check: the
# south-west bank turns its pins to the die edge, the north-east bank lies on
# its side, prb_valid sits on the south edge, a cell stands in a bank's
# halo, the grid has an M4 strap and its pins are on M5, the core is nearly
# empty, chain 7 is three times as long as the others and chain 2 ends on a
# synchronizer's first stage.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sbr_layer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 151848 196290 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2772 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 194940 FS DO 2772 BY 1 STEP 54 0 ;
COMPONENTS 19 ;
    - u_bank0.u_macro fakeram_256x128 + FIXED ( 1080 11610 ) N ;
    - u_bank1.u_macro fakeram_256x128 + FIXED ( 1080 95610 ) FN ;
    - u_bank2.u_macro fakeram_256x128 + FIXED ( 59200 11610 ) N ;
    - u_bank3.u_macro fakeram_256x128 + FIXED ( 59200 95610 ) N ;
    - u_bank4.u_macro fakeram_256x128 + FIXED ( 75920 11610 ) FN ;
    - u_bank5.u_macro fakeram_256x128 + FIXED ( 75920 95610 ) FN ;
    - u_bank6.u_macro fakeram_256x128 + FIXED ( 134048 11610 ) N ;
    - u_bank7.u_macro fakeram_256x128 + FIXED ( 66128 178000 ) E ;
    - chain0_flop SDFHx1_ASAP7_75t_R + PLACED ( 30000 5000 ) N ;
    - chain1_flop SDFHx1_ASAP7_75t_R + PLACED ( 31000 5000 ) N ;
    - u_sync.stage1$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 32000 5000 ) N ;
    - chain3_flop SDFHx1_ASAP7_75t_R + PLACED ( 33000 5000 ) N ;
    - chain4_flop SDFHx1_ASAP7_75t_R + PLACED ( 34000 5000 ) N ;
    - chain5_flop SDFHx1_ASAP7_75t_R + PLACED ( 35000 5000 ) N ;
    - chain6_flop SDFHx1_ASAP7_75t_R + PLACED ( 36000 5000 ) N ;
    - chain7_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 37000 5000 ) N ;
    - chain7_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 38000 5000 ) N ;
    - chain7_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 39000 5000 ) N ;
    - crowding_buffer BUFx2_ASAP7_75t_R + PLACED ( 18500 30000 ) N ;
END COMPONENTS
PINS 19 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 -1000 ) ( 60 1000 )
        + FIXED ( 10000 98000 ) N ;
    - prb_valid + NET prb_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 70000 0 ) N ;
    - prb_credit + NET prb_credit + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 71000 196290 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 80000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 80200 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 80400 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 80600 0 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 80800 0 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 81000 0 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 81200 0 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 81400 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 82000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 82200 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 82400 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 82600 0 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 82800 0 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 83000 0 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 83200 0 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 83400 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 150768 1080 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 150768 1080 )
      NEW M4 96 + SHAPE STRIPE ( 1080 50000 ) ( 150768 50000 )
      NEW M5 120 + SHAPE STRIPE ( 10000 1080 ) ( 10000 195210 )
      NEW M6 288 + SHAPE STRIPE ( 1080 98000 ) ( 150768 98000 )
      + USE POWER ;
END SPECIALNETS
NETS 17 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_flop SI ) + USE SIGNAL ;
    - chain0_out ( chain0_flop QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_flop SI ) + USE SIGNAL ;
    - chain1_out ( chain1_flop QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_sync.stage1$_DFF_P_ SI ) + USE SIGNAL ;
    - chain2_out ( u_sync.stage1$_DFF_P_ QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_flop SI ) + USE SIGNAL ;
    - chain3_out ( chain3_flop QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain4_flop SI ) + USE SIGNAL ;
    - chain4_out ( chain4_flop QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain5_flop SI ) + USE SIGNAL ;
    - chain5_out ( chain5_flop QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain6_flop SI ) + USE SIGNAL ;
    - chain6_out ( chain6_flop QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain7_flop0 SI ) + USE SIGNAL ;
    - chain7_link0 ( chain7_flop0 QN ) ( chain7_flop1 SI ) + USE SIGNAL ;
    - chain7_link1 ( chain7_flop1 QN ) ( chain7_flop2 SI ) + USE SIGNAL ;
    - chain7_out ( chain7_flop2 QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
END NETS
END DESIGN
