VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rainfall_hdp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 2352000 ) ( 2799000 2352000 ) ( 2799000 784000 ) ( 1866000 784000 ) ( 1866000 0 ) ;
ROW ROW_0 unithd 10120 10880 N DO 4012 BY 1 STEP 460 0 ;
COMPONENTS 3 ;
    - u_banks.g_bank\[0\].u_bank_ram.u_bank0 sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 161920 1564760 ) FS ;
    - u_irq.irq_q_reg\[0\] sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1800000 20000 ) N ;
