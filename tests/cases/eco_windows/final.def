VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;
COMPONENTS 3 ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - u_b INVx1_ASAP7_75t_R + PLACED ( 25000 15000 ) N ;
    - eco_case_inv INVx1_ASAP7_75t_R + PLACED ( 12000 4000 ) N ;
END COMPONENTS
NETS 3 ;
    - kept ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1500 ) ( 25000 * ) ;
    - moved ( u_b Y ) + USE SIGNAL
      + ROUTED M3 ( 25000 15000 ) ( * 16000 )
      NEW M2 ( 25000 16000 ) ( 26000 * ) ;
    - added ( eco_case_inv Y ) + USE SIGNAL
      + ROUTED M2 ( 12000 4000 ) ( * 12000 ) ;
END NETS
END DESIGN
