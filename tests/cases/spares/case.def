VERSION 5.8 ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 800000 400000 ) ;
COMPONENTS 40 ;
    - spare_01_tie sky130_fd_sc_hd__conb_1 + PLACED ( 100000 100000 ) N ;
    - spare_01_sdfrtp_1 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 112000 100000 ) N ;
    - spare_01_sdfstp_1 sky130_fd_sc_hd__sdfstp_1 + PLACED ( 124000 100000 ) N ;
    - spare_01_sdlclkp_1 sky130_fd_sc_hd__sdlclkp_1 + PLACED ( 136000 100000 ) N ;
    - spare_01_inv_1 sky130_fd_sc_hd__inv_1 + PLACED ( 148000 100000 ) N ;
    - spare_01_inv_2 sky130_fd_sc_hd__inv_1 + PLACED ( 160000 100000 ) N ;
    - spare_01_buf_1 sky130_fd_sc_hd__buf_2 + PLACED ( 100000 102720 ) N ;
    - spare_01_nand2_1 sky130_fd_sc_hd__nand2_1 + PLACED ( 112000 102720 ) N ;
    - spare_01_nand2_2 sky130_fd_sc_hd__nand2_1 + PLACED ( 124000 102720 ) N ;
    - spare_01_nor2_1 sky130_fd_sc_hd__nor2_1 + PLACED ( 136000 102720 ) N ;
    - spare_01_nor2_2 sky130_fd_sc_hd__nor2_1 + PLACED ( 148000 102720 ) N ;
    - spare_01_and2_1 sky130_fd_sc_hd__and2_1 + PLACED ( 160000 102720 ) N ;
    - spare_01_or2_1 sky130_fd_sc_hd__or2_1 + PLACED ( 100000 105440 ) N ;
    - spare_01_a21oi_1 sky130_fd_sc_hd__a21oi_1 + PLACED ( 112000 105440 ) N ;
    - spare_01_o21ai_1 sky130_fd_sc_hd__o21ai_1 + PLACED ( 124000 105440 ) N ;
    - spare_01_xor2_1 sky130_fd_sc_hd__xor2_1 + PLACED ( 136000 105440 ) N ;
    - spare_01_mux2_1 sky130_fd_sc_hd__mux2_1 + PLACED ( 148000 105440 ) N ;
    - spare_01_mux2_2 sky130_fd_sc_hd__mux2_1 + PLACED ( 160000 105440 ) N ;
    - spare_02_tie sky130_fd_sc_hd__conb_1 + PLACED ( 500000 100000 ) N ;
    - spare_02_sdfrtp_1 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 512000 100000 ) N ;
    - spare_02_sdfstp_1 sky130_fd_sc_hd__sdfstp_1 + PLACED ( 524000 100000 ) N ;
    - spare_02_sdlclkp_1 sky130_fd_sc_hd__sdlclkp_1 + PLACED ( 536000 100000 ) N ;
    - spare_02_inv_1 sky130_fd_sc_hd__inv_1 + PLACED ( 548000 100000 ) N ;
    - spare_02_inv_2 sky130_fd_sc_hd__inv_1 + PLACED ( 560000 100000 ) N ;
    - spare_02_buf_1 sky130_fd_sc_hd__buf_2 + PLACED ( 500000 102720 ) N ;
    - spare_02_nand2_1 sky130_fd_sc_hd__nand2_1 + PLACED ( 512000 102720 ) N ;
    - spare_02_nand2_2 sky130_fd_sc_hd__nand2_1 + PLACED ( 524000 102720 ) N ;
    - spare_02_nor2_1 sky130_fd_sc_hd__nor2_1 + PLACED ( 536000 102720 ) N ;
    - spare_02_nor2_2 sky130_fd_sc_hd__nor2_1 + PLACED ( 548000 102720 ) N ;
    - spare_02_and2_1 sky130_fd_sc_hd__and2_1 + PLACED ( 560000 102720 ) N ;
    - spare_02_or2_1 sky130_fd_sc_hd__or2_1 + PLACED ( 500000 105440 ) N ;
    - spare_02_a21oi_1 sky130_fd_sc_hd__a21oi_1 + PLACED ( 512000 105440 ) N ;
    - spare_02_o21ai_1 sky130_fd_sc_hd__o21ai_1 + PLACED ( 524000 105440 ) N ;
    - spare_02_xor2_1 sky130_fd_sc_hd__xor2_1 + PLACED ( 536000 105440 ) N ;
    - spare_02_mux2_1 sky130_fd_sc_hd__mux2_1 + PLACED ( 548000 105440 ) N ;
    - spare_02_mux2_2 sky130_fd_sc_hd__mux2_1 + PLACED ( 560000 105440 ) N ;
    - logic_0 sky130_fd_sc_hd__inv_1 + PLACED ( 20000 40000 ) N ;
    - logic_1 sky130_fd_sc_hd__inv_1 + PLACED ( 300000 60000 ) N ;
    - logic_2 sky130_fd_sc_hd__inv_1 + PLACED ( 380000 200000 ) N ;
    - logic_3 sky130_fd_sc_hd__inv_1 + PLACED ( 650000 150000 ) N ;
END COMPONENTS
NETS 4 ;
    - spare_01_hi ( spare_01_tie HI ) ( spare_01_sdfrtp_1 RESET_B ) ( spare_01_sdfstp_1 SET_B ) + USE SIGNAL ;
    - spare_01_lo ( spare_01_tie LO ) ( spare_01_sdfrtp_1 CLK ) ( spare_01_sdfrtp_1 D ) ( spare_01_sdfrtp_1 SCD ) ( spare_01_sdfrtp_1 SCE ) ( spare_01_sdfstp_1 CLK ) ( spare_01_sdfstp_1 D ) ( spare_01_sdfstp_1 SCD ) ( spare_01_sdfstp_1 SCE ) ( spare_01_sdlclkp_1 CLK ) ( spare_01_sdlclkp_1 GATE ) ( spare_01_sdlclkp_1 SCE ) ( spare_01_inv_1 A ) ( spare_01_inv_2 A ) ( spare_01_buf_1 A ) ( spare_01_nand2_1 A ) ( spare_01_nand2_1 B ) ( spare_01_nand2_2 A ) ( spare_01_nand2_2 B ) ( spare_01_nor2_1 A ) ( spare_01_nor2_1 B ) ( spare_01_nor2_2 A ) ( spare_01_nor2_2 B ) ( spare_01_and2_1 A ) ( spare_01_and2_1 B ) ( spare_01_or2_1 A ) ( spare_01_or2_1 B ) ( spare_01_a21oi_1 A1 ) ( spare_01_a21oi_1 A2 ) ( spare_01_a21oi_1 B1 ) ( spare_01_o21ai_1 A1 ) ( spare_01_o21ai_1 A2 ) ( spare_01_o21ai_1 B1 ) ( spare_01_xor2_1 A ) ( spare_01_xor2_1 B ) ( spare_01_mux2_1 A0 ) ( spare_01_mux2_1 A1 ) ( spare_01_mux2_1 S ) ( spare_01_mux2_2 A0 ) ( spare_01_mux2_2 A1 ) ( spare_01_mux2_2 S ) + USE SIGNAL ;
    - spare_02_hi ( spare_02_tie HI ) ( spare_02_sdfrtp_1 RESET_B ) ( spare_02_sdfstp_1 SET_B ) + USE SIGNAL ;
    - spare_02_lo ( spare_02_tie LO ) ( spare_02_sdfrtp_1 CLK ) ( spare_02_sdfrtp_1 D ) ( spare_02_sdfrtp_1 SCD ) ( spare_02_sdfrtp_1 SCE ) ( spare_02_sdfstp_1 CLK ) ( spare_02_sdfstp_1 D ) ( spare_02_sdfstp_1 SCD ) ( spare_02_sdfstp_1 SCE ) ( spare_02_sdlclkp_1 CLK ) ( spare_02_sdlclkp_1 GATE ) ( spare_02_sdlclkp_1 SCE ) ( spare_02_inv_1 A ) ( spare_02_inv_2 A ) ( spare_02_buf_1 A ) ( spare_02_nand2_1 A ) ( spare_02_nand2_1 B ) ( spare_02_nand2_2 A ) ( spare_02_nand2_2 B ) ( spare_02_nor2_1 A ) ( spare_02_nor2_1 B ) ( spare_02_nor2_2 A ) ( spare_02_nor2_2 B ) ( spare_02_and2_1 A ) ( spare_02_and2_1 B ) ( spare_02_or2_1 A ) ( spare_02_or2_1 B ) ( spare_02_a21oi_1 A1 ) ( spare_02_a21oi_1 A2 ) ( spare_02_a21oi_1 B1 ) ( spare_02_o21ai_1 A1 ) ( spare_02_o21ai_1 A2 ) ( spare_02_o21ai_1 B1 ) ( spare_02_xor2_1 A ) ( spare_02_xor2_1 B ) ( spare_02_mux2_1 A0 ) ( spare_02_mux2_1 A1 ) ( spare_02_mux2_1 S ) ( spare_02_mux2_2 A0 ) ( spare_02_mux2_2 A1 ) ( spare_02_mux2_2 S ) + USE SIGNAL ;
END NETS
END DESIGN
