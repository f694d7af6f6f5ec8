# Bad input for the routing-layer section of scripts/check_floorplan.tcl: a DEF without
# a NETS section, which must be a miss and not a pass.
VERSION 5.8 ;
DESIGN uba ;
UNITS DISTANCE MICRONS 1000 ;
END DESIGN
