# Two SLVT cells of three, over the 32% limit.
#   tclsh scripts/check_slvt.tcl tests/cases/check_slvt_bad.def
VERSION 5.8 ;
DESIGN slvt_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 4 ;
    - tap TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - first INVx1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - second NAND2xp5_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - third DFFHQNx1_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
END COMPONENTS
END DESIGN
