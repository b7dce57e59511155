VERSION 5.8 ;
DESIGN held ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - select ( u_gate X ) ( u_sram csb0 ) + USE SIGNAL
      + ROUTED met1 ( 100 100 ) ( 200 * )
      NEW met2 ( 200 100 ) ( * 400 ) ;
    - sum\[3\] ( u_adder X ) ( u_flop D ) + USE SIGNAL
      + ROUTED met2 ( 300 100 ) ( * 400 ) ;
END NETS
END DESIGN
