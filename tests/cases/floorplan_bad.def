VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN situla_rob ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 2000 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
  - u_sram_0 fakeregfile_64x64 + FIXED ( 4000 40000 ) N ;
  - u_sram_1 fakeregfile_64x64 + FIXED ( 13000 40000 ) N ;
  - u_sram_2 fakeregfile_64x64 + FIXED ( 22000 40000 ) N ;
  - u_sram_3 fakeregfile_64x64 + FIXED ( 31000 40000 ) N ;
  - u_sram_4 fakeregfile_64x64 + FIXED ( 40000 40000 ) N ;
  - u_sram_5 fakeregfile_64x64 + FIXED ( 49000 40000 ) N ;
  - u_sram_6 fakeregfile_64x64 + FIXED ( 58000 40000 ) N ;
  - u_sram_7 fakeregfile_64x64 + FIXED ( 67000 40000 ) N ;
  - u_sram_8 fakeregfile_64x64 + FIXED ( 76000 40000 ) N ;
  - u_sram_9 fakeregfile_64x64 + FIXED ( 85000 40000 ) N ;
  - u_sram_10 fakeregfile_64x64 + FIXED ( 94000 40000 ) N ;
  - u_sram_11 fakeregfile_64x64 + FIXED ( 103000 40000 ) N ;
  - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 3000 2160 ) N ;
  - u_slvt INVx1_ASAP7_75t_SL + PLACED ( 5000 2160 ) N ;
END COMPONENTS
PINS 5 ;
  - dispatch_valid + NET dispatch_valid + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( -12 -100 ) ( 12 100 ) + PLACED ( 119988 50000 ) N ;
  - retire_valid[0] + NET retire_valid[0] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M4 ( -12 -100 ) ( 12 100 ) + PLACED ( 12 50000 ) N ;
  - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 -100 ) ( 12 100 ) + PLACED ( 60000 99900 ) N ;
  - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
    + LAYER M9 ( -12 -100 ) ( 12 100 ) + PLACED ( 100000 99900 ) N ;
  - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 -100 ) ( 12 100 ) + PLACED ( 5000 100 ) N ;
END PINS
NETS 5 ;
  - dispatch_valid ( PIN dispatch_valid ) ;
  - retire_valid[0] ( PIN retire_valid[0] ) ;
  - core_clk ( PIN core_clk ) ;
  - ahb_hsel ( PIN ahb_hsel ) ;
  - scan_in[0] ( PIN scan_in[0] ) ;
END NETS
END DESIGN
