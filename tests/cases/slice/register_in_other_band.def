VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN afs_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 93690 31590 ) ;
REGIONS 4 ;
    - slice_tree_band0 ( 68688 2970 ) ( 76248 5670 ) ;
    - slice_tree_band1 ( 68688 10530 ) ( 76248 12960 ) ;
    - slice_tree_band2 ( 68688 18360 ) ( 76248 20790 ) ;
    - slice_tree_band3 ( 68688 25920 ) ( 76248 28350 ) ;
END REGIONS
COMPONENTS 5 ;
    - u_fir.tree_sum\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 69120 2970 ) N ;
    - u_fir.tree_sum\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 69120 10530 ) N ;
    - u_fir.tree_sum\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 69120 26190 ) N ;
    - u_fir.tree_sum\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 69120 25920 ) N ;
    - _1234_ NAND2x1_ASAP7_75t_R + PLACED ( 50004 14040 ) N ;
END COMPONENTS
END DESIGN
