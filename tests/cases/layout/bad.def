# ----------------------------------------------------------------------------
# bad.def : placed block with floorplan and scan faults
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2949520 1852320 ) ;
ROW ROW_0 unithd 10120 10880 N DO 6368 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 1838720 FS DO 6368 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 10120 454620 N DO 6368 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 10120 457340 FS DO 6368 BY 1 STEP 460 0 ;
ROW ROW_4 unithd 10120 460060 N DO 6368 BY 1 STEP 460 0 ;
ROW ROW_5 unithd 10120 462780 FS DO 6368 BY 1 STEP 460 0 ;
COMPONENTS 14 ;
    - g_bank\[0\].u_capture_bank.u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 34960 1403140 ) FN ;
    - g_bank\[4\].u_capture_bank.u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 34960 32640 ) S ;
    - g_bank\[1\].u_capture_bank.u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 777860 1403140 ) N ;
    - g_bank\[5\].u_capture_bank.u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 777860 32640 ) FS ;
    - g_bank\[2\].u_capture_bank.u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1488560 1403140 ) N ;
    - g_bank\[6\].u_capture_bank.u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1488560 32640 ) S ;
    - g_bank\[3\].u_capture_bank.u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2231460 1403140 ) N ;
    - g_bank\[7\].u_capture_bank.u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2231460 32640 ) FS ;
    - u_joint_estimator.u_store.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 2429260 727410 ) N ;
    - u_core_a sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1000000 454620 ) N ;
    - u_core_b sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1010000 454620 ) N ;
    - u_smp_a sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 100000 454620 ) N ;
    - u_apb_a sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1500000 454620 ) N ;
    - g_bank\[3\].u_capture_bank.data\[0\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1600000 454620 ) N ;
END COMPONENTS
PINS 169 ;
    - VPWR + NET VPWR + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER met5 ( -1474760 -1600 ) ( 1474760 1600 ) + FIXED ( 1474760 400000 ) N ;
    - VGND + NET VGND + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER met5 ( -1474760 -1600 ) ( 1474760 1600 ) + FIXED ( 1474760 420000 ) N ;
    - clk_smp + NET clk_smp + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 500 700000 ) N ;
    - rst_smp_n + NET rst_smp_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 500 701360 ) N ;
    - smp_i[0] + NET smp_i[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 500 702720 ) N ;
    - smp_i[1] + NET smp_i[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 500 704080 ) N ;
    - smp_i[2] + NET smp_i[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 500 705440 ) N ;
    - smp_i[3] + NET smp_i[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 500 706800 ) N ;
    - smp_i[4] + NET smp_i[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 500 708160 ) N ;
    - smp_i[5] + NET smp_i[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 500 709520 ) N ;
    - smp_i[6] + NET smp_i[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 500 710880 ) N ;
    - smp_i[7] + NET smp_i[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 500 712240 ) N ;
    - smp_i[8] + NET smp_i[8] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 500 713600 ) N ;
    - smp_i[9] + NET smp_i[9] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 500 714960 ) N ;
    - smp_i[10] + NET smp_i[10] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 500 716320 ) N ;
    - smp_i[11] + NET smp_i[11] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 500 717680 ) N ;
    - smp_q[0] + NET smp_q[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 500 719040 ) N ;
    - smp_q[1] + NET smp_q[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 500 720400 ) N ;
    - smp_q[2] + NET smp_q[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 500 721760 ) N ;
    - smp_q[3] + NET smp_q[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 500 723120 ) N ;
    - smp_q[4] + NET smp_q[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 500 724480 ) N ;
    - smp_q[5] + NET smp_q[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 500 725840 ) N ;
    - smp_q[6] + NET smp_q[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 500 727200 ) N ;
    - smp_q[7] + NET smp_q[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 500 728560 ) N ;
    - smp_q[8] + NET smp_q[8] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 500 729920 ) N ;
    - smp_q[9] + NET smp_q[9] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 500 731280 ) N ;
    - smp_q[10] + NET smp_q[10] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 500 732640 ) N ;
    - smp_q[11] + NET smp_q[11] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 500 734000 ) N ;
    - rx_tready + NET rx_tready + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 2949020 560000 ) N ;
    - rx_tvalid + NET rx_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 2949020 561360 ) N ;
    - rx_tlast + NET rx_tlast + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 2949020 562720 ) N ;
    - rx_detect + NET rx_detect + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 2949020 564080 ) N ;
    - smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 2949020 565440 ) N ;
    - rx_tdata[0] + NET rx_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 2949020 566800 ) N ;
    - rx_tdata[1] + NET rx_tdata[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 2949020 568160 ) N ;
    - rx_tdata[2] + NET rx_tdata[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 2949020 569520 ) N ;
    - rx_tdata[3] + NET rx_tdata[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 2949020 570880 ) N ;
    - rx_tdata[4] + NET rx_tdata[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 2949020 572240 ) N ;
    - rx_tdata[5] + NET rx_tdata[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 2949020 573600 ) N ;
    - rx_tdata[6] + NET rx_tdata[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 2949020 574960 ) N ;
    - rx_tdata[7] + NET rx_tdata[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 2949020 576320 ) N ;
    - rx_tdata[8] + NET rx_tdata[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 2949020 577680 ) N ;
    - rx_tdata[9] + NET rx_tdata[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 2949020 579040 ) N ;
    - rx_tdata[10] + NET rx_tdata[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 2949020 580400 ) N ;
    - rx_tdata[11] + NET rx_tdata[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 2949020 581760 ) N ;
    - rx_tdata[12] + NET rx_tdata[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 2949020 583120 ) N ;
    - rx_tdata[13] + NET rx_tdata[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 2949020 584480 ) N ;
    - rx_tdata[14] + NET rx_tdata[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 2949020 585840 ) N ;
    - rx_tdata[15] + NET rx_tdata[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 2949020 587200 ) N ;
    - rx_tdata[16] + NET rx_tdata[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 2949020 588560 ) N ;
    - rx_tdata[17] + NET rx_tdata[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 2949020 589920 ) N ;
    - rx_tdata[18] + NET rx_tdata[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 2949020 591280 ) N ;
    - rx_tdata[19] + NET rx_tdata[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 2949020 592640 ) N ;
    - rx_tdata[20] + NET rx_tdata[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 2949020 594000 ) N ;
    - rx_tdata[21] + NET rx_tdata[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 2949020 595360 ) N ;
    - rx_tdata[22] + NET rx_tdata[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 2949020 596720 ) N ;
    - rx_tdata[23] + NET rx_tdata[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 2949020 598080 ) N ;
    - rx_tdata[24] + NET rx_tdata[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 2949020 599440 ) N ;
    - rx_tdata[25] + NET rx_tdata[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 2949020 600800 ) N ;
    - rx_tdata[26] + NET rx_tdata[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 2949020 602160 ) N ;
    - rx_tdata[27] + NET rx_tdata[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 2949020 603520 ) N ;
    - rx_tdata[28] + NET rx_tdata[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 2949020 604880 ) N ;
    - rx_tdata[29] + NET rx_tdata[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 2949020 606240 ) N ;
    - rx_tdata[30] + NET rx_tdata[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 2949020 607600 ) N ;
    - rx_tdata[31] + NET rx_tdata[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 2949020 608960 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1500000 1851820 ) N ;
    - presetn + NET presetn + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1500920 1851820 ) N ;
    - apb_psel + NET apb_psel + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1501840 1851820 ) N ;
    - apb_penable + NET apb_penable + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1502760 1851820 ) N ;
    - apb_pwrite + NET apb_pwrite + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1503680 1851820 ) N ;
    - apb_pready + NET apb_pready + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1504600 1851820 ) N ;
    - apb_pslverr + NET apb_pslverr + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1505520 1851820 ) N ;
    - apb_irq + NET apb_irq + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1506440 1851820 ) N ;
    - apb_paddr[0] + NET apb_paddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1507360 1851820 ) N ;
    - apb_paddr[1] + NET apb_paddr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1508280 1851820 ) N ;
    - apb_paddr[2] + NET apb_paddr[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1509200 1851820 ) N ;
    - apb_paddr[3] + NET apb_paddr[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1510120 1851820 ) N ;
    - apb_paddr[4] + NET apb_paddr[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1511040 1851820 ) N ;
    - apb_paddr[5] + NET apb_paddr[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1511960 1851820 ) N ;
    - apb_paddr[6] + NET apb_paddr[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1512880 1851820 ) N ;
    - apb_paddr[7] + NET apb_paddr[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1513800 1851820 ) N ;
    - apb_paddr[8] + NET apb_paddr[8] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1514720 1851820 ) N ;
    - apb_paddr[9] + NET apb_paddr[9] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1515640 1851820 ) N ;
    - apb_paddr[10] + NET apb_paddr[10] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1516560 1851820 ) N ;
    - apb_paddr[11] + NET apb_paddr[11] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1517480 1851820 ) N ;
    - apb_pwdata[0] + NET apb_pwdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1518400 1851820 ) N ;
    - apb_pwdata[1] + NET apb_pwdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1519320 1851820 ) N ;
    - apb_pwdata[2] + NET apb_pwdata[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1520240 1851820 ) N ;
    - apb_pwdata[3] + NET apb_pwdata[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1521160 1851820 ) N ;
    - apb_pwdata[4] + NET apb_pwdata[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1522080 1851820 ) N ;
    - apb_pwdata[5] + NET apb_pwdata[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1523000 1851820 ) N ;
    - apb_pwdata[6] + NET apb_pwdata[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1523920 1851820 ) N ;
    - apb_pwdata[7] + NET apb_pwdata[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1524840 1851820 ) N ;
    - apb_pwdata[8] + NET apb_pwdata[8] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1525760 1851820 ) N ;
    - apb_pwdata[9] + NET apb_pwdata[9] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1526680 1851820 ) N ;
    - apb_pwdata[10] + NET apb_pwdata[10] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1527600 1851820 ) N ;
    - apb_pwdata[11] + NET apb_pwdata[11] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1528520 1851820 ) N ;
    - apb_pwdata[12] + NET apb_pwdata[12] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1529440 1851820 ) N ;
    - apb_pwdata[13] + NET apb_pwdata[13] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1530360 1851820 ) N ;
    - apb_pwdata[14] + NET apb_pwdata[14] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1531280 1851820 ) N ;
    - apb_pwdata[15] + NET apb_pwdata[15] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1532200 1851820 ) N ;
    - apb_pwdata[16] + NET apb_pwdata[16] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1533120 1851820 ) N ;
    - apb_pwdata[17] + NET apb_pwdata[17] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1534040 1851820 ) N ;
    - apb_pwdata[18] + NET apb_pwdata[18] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1534960 1851820 ) N ;
    - apb_pwdata[19] + NET apb_pwdata[19] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1535880 1851820 ) N ;
    - apb_pwdata[20] + NET apb_pwdata[20] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1536800 1851820 ) N ;
    - apb_pwdata[21] + NET apb_pwdata[21] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1537720 1851820 ) N ;
    - apb_pwdata[22] + NET apb_pwdata[22] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1538640 1851820 ) N ;
    - apb_pwdata[23] + NET apb_pwdata[23] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1539560 1851820 ) N ;
    - apb_pwdata[24] + NET apb_pwdata[24] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1540480 1851820 ) N ;
    - apb_pwdata[25] + NET apb_pwdata[25] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1541400 1851820 ) N ;
    - apb_pwdata[26] + NET apb_pwdata[26] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1542320 1851820 ) N ;
    - apb_pwdata[27] + NET apb_pwdata[27] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1543240 1851820 ) N ;
    - apb_pwdata[28] + NET apb_pwdata[28] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1544160 1851820 ) N ;
    - apb_pwdata[29] + NET apb_pwdata[29] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1545080 1851820 ) N ;
    - apb_pwdata[30] + NET apb_pwdata[30] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1546000 1851820 ) N ;
    - apb_pwdata[31] + NET apb_pwdata[31] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1546920 1851820 ) N ;
    - apb_prdata[0] + NET apb_prdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1547840 1851820 ) N ;
    - apb_prdata[1] + NET apb_prdata[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1548760 1851820 ) N ;
    - apb_prdata[2] + NET apb_prdata[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1549680 1851820 ) N ;
    - apb_prdata[3] + NET apb_prdata[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1550600 1851820 ) N ;
    - apb_prdata[4] + NET apb_prdata[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1551520 1851820 ) N ;
    - apb_prdata[5] + NET apb_prdata[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1552440 1851820 ) N ;
    - apb_prdata[6] + NET apb_prdata[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1553360 1851820 ) N ;
    - apb_prdata[7] + NET apb_prdata[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1554280 1851820 ) N ;
    - apb_prdata[8] + NET apb_prdata[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1555200 1851820 ) N ;
    - apb_prdata[9] + NET apb_prdata[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1556120 1851820 ) N ;
    - apb_prdata[10] + NET apb_prdata[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1557040 1851820 ) N ;
    - apb_prdata[11] + NET apb_prdata[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1557960 1851820 ) N ;
    - apb_prdata[12] + NET apb_prdata[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1558880 1851820 ) N ;
    - apb_prdata[13] + NET apb_prdata[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1559800 1851820 ) N ;
    - apb_prdata[14] + NET apb_prdata[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1560720 1851820 ) N ;
    - apb_prdata[15] + NET apb_prdata[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1561640 1851820 ) N ;
    - apb_prdata[16] + NET apb_prdata[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1562560 1851820 ) N ;
    - apb_prdata[17] + NET apb_prdata[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1563480 1851820 ) N ;
    - apb_prdata[18] + NET apb_prdata[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1564400 1851820 ) N ;
    - apb_prdata[19] + NET apb_prdata[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1565320 1851820 ) N ;
    - apb_prdata[20] + NET apb_prdata[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1566240 1851820 ) N ;
    - apb_prdata[21] + NET apb_prdata[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1567160 1851820 ) N ;
    - apb_prdata[22] + NET apb_prdata[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1568080 1851820 ) N ;
    - apb_prdata[23] + NET apb_prdata[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1569000 1851820 ) N ;
    - apb_prdata[24] + NET apb_prdata[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1569920 1851820 ) N ;
    - apb_prdata[25] + NET apb_prdata[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1570840 1851820 ) N ;
    - apb_prdata[26] + NET apb_prdata[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1571760 1851820 ) N ;
    - apb_prdata[27] + NET apb_prdata[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1572680 1851820 ) N ;
    - apb_prdata[28] + NET apb_prdata[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1573600 1851820 ) N ;
    - apb_prdata[29] + NET apb_prdata[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1574520 1851820 ) N ;
    - apb_prdata[30] + NET apb_prdata[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1575440 1851820 ) N ;
    - apb_prdata[31] + NET apb_prdata[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1576360 1851820 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1500000 500 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1500920 500 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1501840 500 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1502760 500 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1503680 500 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1504600 500 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1505520 500 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1506440 500 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1507360 500 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1508280 500 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1509200 500 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1510120 500 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1511040 500 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1511960 500 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1512880 500 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1513800 500 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1514720 500 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1515640 500 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1516560 500 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1517480 500 ) N ;
END PINS
BLOCKAGES 15 ;
    - PLACEMENT + SOFT RECT ( 10120 1403140 ) ( 34960 1819680 ) ;
    - PLACEMENT + SOFT RECT ( 718060 1403140 ) ( 777860 1819680 ) ;
    - PLACEMENT + SOFT RECT ( 2171660 1403140 ) ( 2231460 1819680 ) ;
    - PLACEMENT + SOFT RECT ( 2914560 1403140 ) ( 2939400 1819680 ) ;
    - PLACEMENT + SOFT RECT ( 10120 32640 ) ( 34960 449180 ) ;
    - PLACEMENT + SOFT RECT ( 718060 32640 ) ( 777860 449180 ) ;
    - PLACEMENT + SOFT RECT ( 1460960 32640 ) ( 1488560 449180 ) ;
    - PLACEMENT + SOFT RECT ( 2171660 32640 ) ( 2231460 449180 ) ;
    - PLACEMENT + SOFT RECT ( 2914560 32640 ) ( 2939400 449180 ) ;
    - PLACEMENT + SOFT RECT ( 10120 1819680 ) ( 2939400 1841440 ) ;
    - PLACEMENT + SOFT RECT ( 10120 10880 ) ( 2939400 32640 ) ;
    - PLACEMENT + SOFT RECT ( 2399260 697410 ) ( 2429260 1154910 ) ;
    - PLACEMENT + SOFT RECT ( 2909040 697410 ) ( 2939400 1154910 ) ;
    - PLACEMENT + SOFT RECT ( 2429260 697410 ) ( 2909040 727410 ) ;
    - PLACEMENT + SOFT RECT ( 2429260 1124910 ) ( 2909040 1154910 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VPWR ( * VPWR ) + ROUTED met5 3200 + SHAPE STRIPE ( 0 400000 ) ( 2949520 400000 ) + USE POWER ;
    - VGND ( * VGND ) + ROUTED met5 3200 + SHAPE STRIPE ( 0 420000 ) ( 2949520 420000 ) + USE GROUND ;
END SPECIALNETS
NETS 10 ;
    - clk_core ( PIN clk_core ) ( u_core_a CLK ) ( u_core_b CLK ) ( g_bank\[3\].u_capture_bank.data\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - clk_smp ( PIN clk_smp ) ( u_smp_a CLK ) + USE SIGNAL ;
    - pclk ( PIN pclk ) ( u_apb_a CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_core_a SCE ) ( u_core_b SCE ) ( u_smp_a SCE ) ( u_apb_a SCE ) ( g_bank\[3\].u_capture_bank.data\[0\]$_DFF_P_ SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core_a SCD ) + USE SIGNAL ;
    - core_a_q ( u_core_a Q ) ( u_smp_a SCD ) ( u_core_b D ) + USE SIGNAL ;
    - smp_a_q ( u_smp_a Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - core_b_q ( u_core_b Q ) ( u_core_a D ) ( u_core_b SCD ) + USE SIGNAL ;
    - apb_a_q ( u_apb_a Q ) ( u_apb_a D ) ( u_apb_a SCD ) + USE SIGNAL ;
    - smp_valid ( PIN smp_valid ) ( u_smp_a D ) + USE SIGNAL ;
END NETS
END DESIGN
