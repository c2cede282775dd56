VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10880 ) ;
COMPONENTS 6 ;
    - u_flop_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 0 0 ) N ;
    - u_flop_1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 0 2720 ) FS ;
    - u_nand sky130_fd_sc_hd__nand2_1 + PLACED ( 10000 0 ) N ;
    - hold1 sky130_fd_sc_hd__clkdlybuf4s18_2 + PLACED ( 10000 2720 ) FS ;
    - hold2 sky130_fd_sc_hd__buf_2 + PLACED ( 10000 5440 ) N ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 19540 0 ) N ;
END COMPONENTS
END DESIGN
