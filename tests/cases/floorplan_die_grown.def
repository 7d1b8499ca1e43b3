VERSION 5.8 ;
# Refused for: die 136.350 x 239.760 um, released 136.188 x 239.490 um
# The die that the 1 GHz netlist's area gave before the released die was held (run signoff-10).
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prm_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 136350 239760 ) ;
COMPONENTS 10 ;
    - g_plane\[6\].u_plane.u_ram.u_macro fakeram7_64x256 + FIXED ( 1080 188370 ) N + HALO 2000 2000 2000 2000 ;
    - g_plane\[7\].u_plane.u_ram.u_macro fakeram7_64x256 + FIXED ( 90950 188370 ) N + HALO 2000 2000 2000 2000 ;
    - g_plane\[8\].u_plane.u_ram.u_macro fakeram7_64x256 + FIXED ( 1080 141570 ) N + HALO 2000 2000 2000 2000 ;
    - g_plane\[9\].u_plane.u_ram.u_macro fakeram7_64x256 + FIXED ( 90950 141570 ) N + HALO 2000 2000 2000 2000 ;
    - g_plane\[3\].u_plane.u_ram.u_macro fakeram7_64x256 + FIXED ( 1080 94770 ) N + HALO 2000 2000 2000 2000 ;
    - g_plane\[4\].u_plane.u_ram.u_macro fakeram7_64x256 + FIXED ( 90950 94770 ) N + HALO 2000 2000 2000 2000 ;
    - g_plane\[5\].u_plane.u_ram.u_macro fakeram7_64x256 + FIXED ( 1080 47970 ) N + HALO 2000 2000 2000 2000 ;
    - g_plane\[0\].u_plane.u_ram.u_macro fakeram7_64x256 + FIXED ( 90950 47970 ) N + HALO 2000 2000 2000 2000 ;
    - g_plane\[1\].u_plane.u_ram.u_macro fakeram7_64x256 + FIXED ( 1080 1170 ) N + HALO 2000 2000 2000 2000 ;
    - g_plane\[2\].u_plane.u_ram.u_macro fakeram7_64x256 + FIXED ( 90950 1170 ) N + HALO 2000 2000 2000 2000 ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50000 42 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50960 42 ) N ;
    - cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 51920 42 ) N ;
    - cand_valid + NET cand_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 52880 42 ) N ;
END PINS
BLOCKAGES 10 ;
    - PLACEMENT + PARTIAL 50.000000 RECT ( 36546 188370 ) ( 44330 235170 ) ;
    - PLACEMENT + PARTIAL 50.000000 RECT ( 80950 188370 ) ( 88734 235170 ) ;
    - PLACEMENT + PARTIAL 50.000000 RECT ( 36546 141570 ) ( 44330 188370 ) ;
    - PLACEMENT + PARTIAL 50.000000 RECT ( 80950 141570 ) ( 88734 188370 ) ;
    - PLACEMENT + PARTIAL 50.000000 RECT ( 36546 94770 ) ( 44330 141570 ) ;
    - PLACEMENT + PARTIAL 50.000000 RECT ( 80950 94770 ) ( 88734 141570 ) ;
    - PLACEMENT + PARTIAL 50.000000 RECT ( 36546 47970 ) ( 44330 94770 ) ;
    - PLACEMENT + PARTIAL 50.000000 RECT ( 80950 47970 ) ( 88734 94770 ) ;
    - PLACEMENT + PARTIAL 50.000000 RECT ( 36546 1170 ) ( 44330 47970 ) ;
    - PLACEMENT + PARTIAL 50.000000 RECT ( 80950 1170 ) ( 88734 47970 ) ;
END BLOCKAGES
NETS 4 ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) + USE SIGNAL ;
    - cmd_valid ( PIN cmd_valid ) + USE SIGNAL ;
    - cand_valid ( PIN cand_valid ) + USE SIGNAL ;
END NETS
END DESIGN
