# Case input of scripts/check_floorplan.py (make check-floorplan-bad): the
# slice's outline and M6 tracks as the flow draws them, with eight bands
# 11.52 um tall at a 34.56 um pitch from 2.432 um.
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
BLOCKAGES 8 ;
    - LAYER M6 RECT ( 0 2432 ) ( 173070 13952 ) ;
    - LAYER M6 RECT ( 0 36992 ) ( 173070 48512 ) ;
    - LAYER M6 RECT ( 0 71552 ) ( 173070 83072 ) ;
    - LAYER M6 RECT ( 0 106112 ) ( 173070 117632 ) ;
    - LAYER M6 RECT ( 0 140672 ) ( 173070 152192 ) ;
    - LAYER M6 RECT ( 0 175232 ) ( 173070 186752 ) ;
    - LAYER M6 RECT ( 0 209792 ) ( 173070 221312 ) ;
    - LAYER M6 RECT ( 0 244352 ) ( 173070 255872 ) ;
END BLOCKAGES
END DESIGN
