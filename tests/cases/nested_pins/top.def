# Case input of scripts/check_nested_pins.py (make check-nested-pins-bad): the slice of
# slice.def placed twice, the second mirrored.
VERSION 5.8 ;
DESIGN mkc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 2 ;
    - u_slice0 mkc_slice + FIXED ( 10000 20000 ) N ;
    - u_slice1 mkc_slice + FIXED ( 50000 20000 ) FN ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
