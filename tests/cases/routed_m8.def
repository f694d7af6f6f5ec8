# Bad input for the routing-layer section of scripts/check_floorplan.tcl: one signal
# net with a wire on M8 and a via from M7 to M8, which must be reported as misses.
VERSION 5.8 ;
DESIGN uba ;
UNITS DISTANCE MICRONS 1000 ;
NETS 1 ;
- n1 ( u_a Y ) ( u_b A )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) VIA23
  NEW M7 ( 2000 1000 ) ( * 3000 ) VIA78
  NEW M8 ( 2000 3000 ) ( 4000 * ) ;
END NETS
END DESIGN
