VERSION 5.8 ;
DESIGN tiny_part ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 1 ;
    - u_ram tiny_ram + FIXED ( 10000 20000 ) N ;
END COMPONENTS
END DESIGN
