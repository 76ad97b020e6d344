# ==========================================================================
# wds_pc_misplaced.def : partition fragment with a host pin and chain wrong
# ==========================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wds_pc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_host_fifo.u_ack_sync.meta SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_host_fifo.ack SDFHx1_ASAP7_75t_R + PLACED ( 6480 1350 ) FS ;
END COMPONENTS
PINS 6 ;
    - ck_core + NET ck_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 0 )
        + PLACED ( 6480 3240 ) N ;
    - ck_wr + NET ck_wr + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 72 )
        + PLACED ( 6480 0 ) N ;
    - hw_vld + NET hw_vld + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 0 )
        + PLACED ( 3240 3240 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 72 12 )
        + PLACED ( 0 1620 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 72 12 )
        + PLACED ( 0 2160 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 72 12 )
        + PLACED ( 0 2700 ) N ;
END PINS
NETS 7 ;
    - ck_core ( PIN ck_core ) ( u_host_fifo.u_ack_sync.meta CLK ) ;
    - ck_wr ( PIN ck_wr ) ( u_host_fifo.ack CLK ) ;
    - hw_vld ( PIN hw_vld ) ;
    - scan_en ( PIN scan_en ) ( u_host_fifo.u_ack_sync.meta SE ) ( u_host_fifo.ack SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_host_fifo.ack SI ) ;
    - ack ( u_host_fifo.ack QN ) ( u_host_fifo.u_ack_sync.meta D ) ( u_host_fifo.u_ack_sync.meta SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_host_fifo.u_ack_sync.meta QN ) ;
END NETS
END DESIGN
