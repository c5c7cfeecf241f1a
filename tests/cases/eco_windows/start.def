VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;
COMPONENTS 2 ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - u_b INVx1_ASAP7_75t_R + PLACED ( 25000 15000 ) N ;
END COMPONENTS
NETS 2 ;
    - kept ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1500 ) ( 25000 * ) ;
    - moved ( u_b Y ) + USE SIGNAL
      + ROUTED M3 ( 25000 15000 ) ( * 18000 ) ;
END NETS
END DESIGN
