VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fjc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 17000 ) ;
COMPONENTS 16 ;
    - u_table.u_ram_0.u_macro fixture_ram + FIXED ( 0 0 ) FN ;
    - u_table.u_ram_1.u_macro fixture_ram + FIXED ( 6000 0 ) FN ;
    - u_table.u_ram_2.u_macro fixture_ram + FIXED ( 12000 0 ) FN ;
    - u_table.u_ram_3.u_macro fixture_ram + FIXED ( 0 12000 ) FN ;
    - u_table.u_ram_4.u_macro fixture_ram + FIXED ( 0 6000 ) FN ;
    - u_table.u_ram_5.u_macro fixture_ram + FIXED ( 6000 6000 ) FN ;
    - u_table.u_ram_6.u_macro fixture_ram + FIXED ( 6000 12000 ) FN ;
    - u_table.u_ram_7.u_macro fixture_ram + FIXED ( 12000 12000 ) FN ;
    - u_table.u_ram_8.u_macro fixture_ram + FIXED ( 3160 0 ) N ;
    - u_table.u_ram_9.u_macro fixture_ram + FIXED ( 9160 0 ) N ;
    - u_table.u_ram_10.u_macro fixture_ram + FIXED ( 15160 0 ) N ;
    - u_table.u_ram_11.u_macro fixture_ram + FIXED ( 9160 6000 ) N ;
    - u_table.u_ram_12.u_macro fixture_ram + FIXED ( 3160 6000 ) N ;
    - u_table.u_ram_13.u_macro fixture_ram + FIXED ( 3160 12000 ) N ;
    - u_table.u_ram_14.u_macro fixture_ram + FIXED ( 9160 12000 ) N ;
    - u_table.u_ram_15.u_macro fixture_ram + FIXED ( 15160 12000 ) N ;
END COMPONENTS
END DESIGN
