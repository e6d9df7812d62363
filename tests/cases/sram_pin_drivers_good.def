# SRAM pin driver check input: one macro, a large inverter beside every address and mask pin (cells may overlap)
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sram_pins ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 700000 620000 ) ;
COMPONENTS 21 ;
    - u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 100000 100000 ) N ;
    - driver_addr0_0 sky130_fd_sc_hd__clkinv_16 + PLACED ( 172180 97280 ) N ;
    - driver_addr0_1 sky130_fd_sc_hd__clkinv_16 + PLACED ( 88500 227340 ) N ;
    - driver_addr0_2 sky130_fd_sc_hd__clkinv_16 + PLACED ( 88500 236180 ) N ;
    - driver_addr0_3 sky130_fd_sc_hd__clkinv_16 + PLACED ( 88500 240940 ) N ;
    - driver_addr0_4 sky130_fd_sc_hd__clkinv_16 + PLACED ( 88500 249100 ) N ;
    - driver_addr0_5 sky130_fd_sc_hd__clkinv_16 + PLACED ( 88500 254540 ) N ;
    - driver_addr0_6 sky130_fd_sc_hd__clkinv_16 + PLACED ( 88500 263380 ) N ;
    - driver_addr0_7 sky130_fd_sc_hd__clkinv_16 + PLACED ( 88500 269500 ) N ;
    - driver_addr1_0 sky130_fd_sc_hd__clkinv_16 + PLACED ( 491780 497500 ) N ;
    - driver_addr1_1 sky130_fd_sc_hd__clkinv_16 + PLACED ( 580780 181780 ) N ;
    - driver_addr1_2 sky130_fd_sc_hd__clkinv_16 + PLACED ( 580780 173620 ) N ;
    - driver_addr1_3 sky130_fd_sc_hd__clkinv_16 + PLACED ( 580780 166820 ) N ;
    - driver_addr1_4 sky130_fd_sc_hd__clkinv_16 + PLACED ( 510140 97280 ) N ;
    - driver_addr1_5 sky130_fd_sc_hd__clkinv_16 + PLACED ( 508100 97280 ) N ;
    - driver_addr1_6 sky130_fd_sc_hd__clkinv_16 + PLACED ( 508780 97280 ) N ;
    - driver_addr1_7 sky130_fd_sc_hd__clkinv_16 + PLACED ( 509460 97280 ) N ;
    - driver_wmask0_0 sky130_fd_sc_hd__clkinv_16 + PLACED ( 178300 97280 ) N ;
    - driver_wmask0_1 sky130_fd_sc_hd__clkinv_16 + PLACED ( 183740 97280 ) N ;
    - driver_wmask0_2 sky130_fd_sc_hd__clkinv_16 + PLACED ( 190540 97280 ) N ;
    - driver_wmask0_3 sky130_fd_sc_hd__clkinv_16 + PLACED ( 195300 97280 ) N ;
END COMPONENTS
NETS 20 ;
    - driver_addr0_0_y ( driver_addr0_0 Y ) ( u_macro addr0[0] ) + USE SIGNAL ;
    - driver_addr0_1_y ( driver_addr0_1 Y ) ( u_macro addr0[1] ) + USE SIGNAL ;
    - driver_addr0_2_y ( driver_addr0_2 Y ) ( u_macro addr0[2] ) + USE SIGNAL ;
    - driver_addr0_3_y ( driver_addr0_3 Y ) ( u_macro addr0[3] ) + USE SIGNAL ;
    - driver_addr0_4_y ( driver_addr0_4 Y ) ( u_macro addr0[4] ) + USE SIGNAL ;
    - driver_addr0_5_y ( driver_addr0_5 Y ) ( u_macro addr0[5] ) + USE SIGNAL ;
    - driver_addr0_6_y ( driver_addr0_6 Y ) ( u_macro addr0[6] ) + USE SIGNAL ;
    - driver_addr0_7_y ( driver_addr0_7 Y ) ( u_macro addr0[7] ) + USE SIGNAL ;
    - driver_addr1_0_y ( driver_addr1_0 Y ) ( u_macro addr1[0] ) + USE SIGNAL ;
    - driver_addr1_1_y ( driver_addr1_1 Y ) ( u_macro addr1[1] ) + USE SIGNAL ;
    - driver_addr1_2_y ( driver_addr1_2 Y ) ( u_macro addr1[2] ) + USE SIGNAL ;
    - driver_addr1_3_y ( driver_addr1_3 Y ) ( u_macro addr1[3] ) + USE SIGNAL ;
    - driver_addr1_4_y ( driver_addr1_4 Y ) ( u_macro addr1[4] ) + USE SIGNAL ;
    - driver_addr1_5_y ( driver_addr1_5 Y ) ( u_macro addr1[5] ) + USE SIGNAL ;
    - driver_addr1_6_y ( driver_addr1_6 Y ) ( u_macro addr1[6] ) + USE SIGNAL ;
    - driver_addr1_7_y ( driver_addr1_7 Y ) ( u_macro addr1[7] ) + USE SIGNAL ;
    - driver_wmask0_0_y ( driver_wmask0_0 Y ) ( u_macro wmask0[0] ) + USE SIGNAL ;
    - driver_wmask0_1_y ( driver_wmask0_1 Y ) ( u_macro wmask0[1] ) + USE SIGNAL ;
    - driver_wmask0_2_y ( driver_wmask0_2 Y ) ( u_macro wmask0[2] ) + USE SIGNAL ;
    - driver_wmask0_3_y ( driver_wmask0_3 Y ) ( u_macro wmask0[3] ) + USE SIGNAL ;
END NETS
END DESIGN
