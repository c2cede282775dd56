# ----------------------------------------------------------------------------
# bad_cells.def : placed cells outside the approved list
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_cells ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 6 ;
    - u_nand sky130_fd_sc_hd__nand2_1 + PLACED ( 1000 2720 ) N ;
    - TAP_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + FIXED ( 0 2720 ) N ;
    - FILLER_1 sky130_fd_sc_hd__fill_2 + PLACED ( 3000 2720 ) N ;
    - u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 5000 5000 ) N ;
    - u_clock_root sky130_fd_sc_hd__clkinv_16 + PLACED ( 4000 2720 ) N ;
    - DECAP_1 sky130_ef_sc_hd__decap_12 + PLACED ( 6000 2720 ) N ;
END COMPONENTS
END DESIGN
