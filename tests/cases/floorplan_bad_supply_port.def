# Top floorplan with one planted fault for scripts/check_floorplan.py: the supply pads' pins are on
# the core nets and the core ring reaches them, but VDD and VSS have no port, so sign-off finds the
# grid fed nowhere. It has only the four west supply pads, so other checks fail too.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cortez_dpp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3050000 2600000 ) ;

COMPONENTS 4 ;
  - u_pads.u_pad_vdd_west sg13g2_IOPadVdd + FIXED ( 140000 427000 ) FE ;
  - u_pads.u_pad_vss_west sg13g2_IOPadVss + FIXED ( 140000 525000 ) FE ;
  - u_pads.u_pad_iovss_west sg13g2_IOPadIOVss + FIXED ( 140000 1309000 ) FE ;
  - u_pads.u_pad_iovdd_west sg13g2_IOPadIOVdd + FIXED ( 140000 1505000 ) FE ;
END COMPONENTS

PINS 2 ;
  - IOVDD + NET IOVDD + DIRECTION INOUT + USE POWER
    + PORT
      + LAYER TopMetal1 ( 0 0 ) ( 18000 80000 )
      + FIXED ( 282000 1505000 ) N ;
  - IOVSS + NET IOVSS + DIRECTION INOUT + USE GROUND
    + PORT
      + LAYER TopMetal1 ( 0 0 ) ( 18000 80000 )
      + FIXED ( 282000 1309000 ) N ;
END PINS

SPECIALNETS 4 ;
  - VDD ( u_pads.u_pad_vdd_west vdd ) ( u_pads.u_pad_vss_west vdd ) ( u_pads.u_pad_iovss_west vdd ) ( u_pads.u_pad_iovdd_west vdd )
    + ROUTED TopMetal1 14000 ( 300000 467000 ) ( 400000 * ) + USE POWER ;
  - VSS ( u_pads.u_pad_vdd_west vss ) ( u_pads.u_pad_vss_west vss ) ( u_pads.u_pad_iovss_west vss ) ( u_pads.u_pad_iovdd_west vss )
    + ROUTED TopMetal1 14000 ( 300000 565000 ) ( 400000 * ) + USE GROUND ;
  - IOVDD ( PIN IOVDD ) ( u_pads.u_pad_vdd_west iovdd ) ( u_pads.u_pad_vss_west iovdd ) ( u_pads.u_pad_iovss_west iovdd ) ( u_pads.u_pad_iovdd_west iovdd ) + USE POWER ;
  - IOVSS ( PIN IOVSS ) ( u_pads.u_pad_vdd_west iovss ) ( u_pads.u_pad_vss_west iovss ) ( u_pads.u_pad_iovss_west iovss ) ( u_pads.u_pad_iovdd_west iovss ) + USE GROUND ;
END SPECIALNETS

END DESIGN
