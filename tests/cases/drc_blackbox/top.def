VERSION 5.8 ;
DESIGN tiny_top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
    - u_a tiny_part + FIXED ( 0 100000 ) N ;
    - u_b tiny_part + FIXED ( 0 0 ) FS ;
END COMPONENTS
END DESIGN
