VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lafayette_cdr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64320 100320 ) ;
COMPONENTS 11 ;
- g_band\[0\].u_history.u_ram.u_macro fakeram_256x64 + FIXED ( 2160 2160 ) N ;
- g_band\[1\].u_history.u_ram.u_macro fakeram_256x64 + FIXED ( 45440 2160 ) N ;
- g_band\[2\].u_history.u_ram.u_macro fakeram_256x64 + FIXED ( 2160 44160 ) N ;
- g_band\[3\].u_history.u_ram.u_macro fakeram_256x64 + FIXED ( 45440 44160 ) FS ;
- u_core_reset_sync.stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 30024 90180 ) N ;
- u_core_reset_sync.stage2_q SDFHx1_ASAP7_75t_R + PLACED ( 30024 90450 ) FS ;
- reg_clk_en_q SDFHx1_ASAP7_75t_R + PLACED ( 30024 90720 ) N ;
- u_regfile.ready_q SDFHx1_ASAP7_75t_R + PLACED ( 30024 90990 ) FS ;
- u_window.count_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 30024 91260 ) N ;
- u_window.count_q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 30024 91530 ) FS ;
- u_window.count_q\[2\] SDFHx1_ASAP7_75t_R + PLACED ( 30024 91800 ) N ;
END COMPONENTS
PINS 2 ;
- band_sample[0] + NET band_sample[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -240 ) ( 12 0 )
    + FIXED ( 20016 100320 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 240 )
    + FIXED ( 32160 0 ) N ;
END PINS
NETS 2 ;
- band_sample[0] ( PIN band_sample[0] ) ;
- clk ( PIN clk ) ;
END NETS
END DESIGN
