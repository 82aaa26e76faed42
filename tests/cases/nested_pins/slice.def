# Case input of scripts/check_nested_pins.py (make check-nested-pins-bad): one slice of
# 20 x 40 um with one register-file macro.
VERSION 5.8 ;
DESIGN mkc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 40000 ) ;
COMPONENTS 1 ;
    - u_rf fakeregfile_64x64 + FIXED ( 1000 1000 ) N ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
