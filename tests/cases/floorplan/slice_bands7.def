# Case input of scripts/check_floorplan.py (make check-floorplan-bad): the
# slice's outline and M6 tracks as the flow draws them, with seven bands
# 11.52 um tall at a 34.56 um pitch from 19.584 um (settings of e4de47d).
VERSION 5.8 ;
DESIGN mkc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 173070 258390 ) ;
TRACKS X 60 DO 3605 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 4037 STEP 64 LAYER M6 ;
COMPONENTS 0 ;
END COMPONENTS
PINS 0 ;
END PINS
BLOCKAGES 7 ;
    - LAYER M6 RECT ( 0 19584 ) ( 173070 31104 ) ;
    - LAYER M6 RECT ( 0 54144 ) ( 173070 65664 ) ;
    - LAYER M6 RECT ( 0 88704 ) ( 173070 100224 ) ;
    - LAYER M6 RECT ( 0 123264 ) ( 173070 134784 ) ;
    - LAYER M6 RECT ( 0 157824 ) ( 173070 169344 ) ;
    - LAYER M6 RECT ( 0 192384 ) ( 173070 203904 ) ;
    - LAYER M6 RECT ( 0 226944 ) ( 173070 238464 ) ;
END BLOCKAGES
END DESIGN
