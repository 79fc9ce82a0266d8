VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN afs_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 129330 43470 ) ;
REGIONS 2 ;
    - slice_tree_band0 ( 91044 4860 ) ( 100872 6480 ) ;
    - slice_tree_band3 ( 91044 36720 ) ( 100872 38070 ) ;
END REGIONS
COMPONENTS 3 ;
    - u_fir.tree_sum\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 92016 4860 ) N ;
    - u_fir.tree_sum\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 92016 37260 ) N ;
    - _1234_ NAND2x1_ASAP7_75t_R + PLACED ( 50000 20000 ) N ;
END COMPONENTS
END DESIGN
