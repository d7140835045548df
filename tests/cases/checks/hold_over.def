# ------------------------------------------------------------------------------
# hold_over.def : layout whose hold buffers take a tenth of the cell area
# ------------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 14 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - fill_0 FILLER_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - decap_0 DECAPx10_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
    - u_macro fakeram7_256x34 + FIXED ( 5000 5000 ) N ;
    - reg_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 270 ) N ;
    - reg_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 2000 270 ) N ;
    - reg_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 4000 270 ) N ;
    - reg_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 6000 270 ) N ;
    - u_and AND2x2_ASAP7_75t_SL + PLACED ( 0 540 ) N ;
    - u_inv INVx1_ASAP7_75t_L + PLACED ( 1000 540 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 2000 540 ) N ;
    - hold2 BUFx2_ASAP7_75t_L + PLACED ( 3000 540 ) N ;
    - hold3 BUFx4_ASAP7_75t_L + PLACED ( 4000 540 ) N ;
    - holding_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 6000 540 ) N ;
END COMPONENTS
END DESIGN
