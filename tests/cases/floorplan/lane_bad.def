VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lpe_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 181980 104220 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3330 BY 1 STEP 54 0 ;
ROW ROW_377 asap7sc7p5t 1080 102870 FS DO 3330 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - nexthop0 fakeram_256x64 + FIXED ( 1080 61104 ) FN ;
    - nexthop1 fakeram_256x64 + FIXED ( 27800 61104 ) FN ;
    - nexthop2 fakeram_256x64 + FIXED ( 44520 61104 ) FN ;
    - nexthop3 fakeram_256x64 + FIXED ( 71240 61104 ) N ;
    - tunnel0 fakeram_256x128 + FIXED ( 87960 19104 ) FN ;
    - tunnel1 fakeram_256x128 + FIXED ( 116680 19104 ) N ;
    - adjacency fakeram_256x128 + FIXED ( 133400 19104 ) FN ;
    - chain0_flop SDFHx1_ASAP7_75t_L + PLACED ( 10000 1080 ) N ;
    - chain1_flop SDFHx1_ASAP7_75t_L + PLACED ( 100000 1080 ) N ;
    - loose_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 120000 1080 ) N ;
    - gate0 ICGx1_ASAP7_75t_L + PLACED ( 100000 3240 ) N ;
    - gated_a SDFHx1_ASAP7_75t_L + PLACED ( 102000 1080 ) N ;
    - mid_flop SDFHx1_ASAP7_75t_L + PLACED ( 104000 1080 ) N ;
    - gated_b SDFHx1_ASAP7_75t_L + PLACED ( 170000 1080 ) N ;
END COMPONENTS
PINS 7 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 96 )
        + PLACED ( 90990 0 ) N ;
    - hdr_valid + NET hdr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 0 )
        + PLACED ( 150000 104220 ) N ;
    - desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 96 )
        + PLACED ( 20000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 96 )
        + PLACED ( 1000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 96 )
        + PLACED ( 88990 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 96 )
        + PLACED ( 92990 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 96 )
        + PLACED ( 180980 0 ) N ;
END PINS
NETS 11 ;
    - core_clk ( PIN core_clk ) ( chain0_flop CLK ) ( chain1_flop CLK ) ( loose_flop CLK ) ( gate0 CLK ) ( mid_flop CLK ) + USE SIGNAL ;
    - gclk ( gate0 GCLK ) ( gated_a CLK ) ( gated_b CLK ) + USE SIGNAL ;
    - link0 ( chain1_flop QN ) ( gated_a SI ) + USE SIGNAL ;
    - link1 ( gated_a QN ) ( mid_flop SI ) + USE SIGNAL ;
    - link2 ( mid_flop QN ) ( gated_b SI ) + USE SIGNAL ;
    - hdr_valid ( PIN hdr_valid ) ( loose_flop QN ) + USE SIGNAL ;
    - desc_valid ( PIN desc_valid ) ( loose_flop D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_flop SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_flop SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( gated_b QN ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( chain0_flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
