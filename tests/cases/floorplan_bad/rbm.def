VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rbm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 170640 142560 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 3080 BY 1 STEP 54 0 ;
ROW ROW_511 asap7sc7p5t 2160 140130 N DO 3080 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
    - u_bank\[0\].u_lo.u_macro fakeram_256x64 + FIRM ( 2160 99360 ) FN ;
    - u_bank\[0\].u_hi.u_macro fakeram_256x64 + FIRM ( 28944 99360 ) N ;
    - u_bank\[1\].u_lo.u_macro fakeram_256x64 + FIRM ( 125280 99360 ) FN ;
    - u_bank\[1\].u_hi.u_macro fakeram_256x64 + FIRM ( 126000 57000 ) E ;
    - u_bank\[2\].u_lo.u_macro fakeram_256x64 + FIRM ( 2160 2160 ) FN ;
    - u_bank\[2\].u_hi.u_macro fakeram_256x64 + FIRM ( 28944 2160 ) N ;
    - u_bank\[3\].u_lo.u_macro fakeram_256x64 + FIRM ( 125280 2160 ) FN ;
    - u_bank\[3\].u_hi.u_macro fakeram_256x64 + FIRM ( 152064 2160 ) N ;
    - u_desc_ram.u_macro fakeram_256x64 + FIRM ( 104544 99360 ) N ;
    - u_state_ram.u_macro fakeregfile_128x64 + FIRM ( 72144 2160 ) FN ;
    - u_link_ram.u_macro fakeregfile_128x64 + FIRM ( 90720 2160 ) N ;
    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 60000 70000 ) N ;
    - flop_b SDFHx1_ASAP7_75t_L + PLACED ( 19500 98000 ) N ;
    - out_buffer BUFx2_ASAP7_75t_L + PLACED ( 61000 70000 ) N ;
    - loose_cell INVx1_ASAP7_75t_L ;
END COMPONENTS
PINS 6 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 144300 100 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 156060 100 ) N ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 170540 60000 ) N ;
    - out_data[0] + NET out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 170540 61000 ) N ;
    - out_data[1] + NET out_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 170540 60500 ) N ;
    - apb_pready + NET apb_pready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 0 ) ( 12 200 )
        + PLACED ( 50000 100 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD + ROUTED M9 1600 + SHAPE STRIPE ( 3600 2160 ) ( 3600 140400 ) + USE POWER ;
    - VSS + ROUTED M9 1600 + SHAPE STRIPE ( 6800 2160 ) ( 6800 140400 ) + USE GROUND ;
END SPECIALNETS
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_b SI ) + USE SIGNAL ;
    - chain_a ( flop_a QN ) ( out_buffer A ) + USE SIGNAL ;
    - scan_out[0] ( out_buffer Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - in_data[0] ( PIN in_data[0] ) ( flop_a D ) + USE SIGNAL ;
    - out_data[0] ( flop_b QN ) ( PIN out_data[0] ) + USE SIGNAL
      + ROUTED M8 ( 19500 98000 ) ( 170540 98000 ) ;
END NETS
END DESIGN
