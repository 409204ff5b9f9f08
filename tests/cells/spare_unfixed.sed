# a spare NAND left free for the placer
/^ *- spare05_nand0 /s/FIXED/PLACED/
