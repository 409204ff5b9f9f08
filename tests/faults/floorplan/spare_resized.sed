# a spare NAND swapped for a stronger one
/^ *- spare05_nand0 /s/NAND2x1_ASAP7_75t_R/NAND2x2_ASAP7_75t_R/
