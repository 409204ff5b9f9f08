# a spare NAND moved away from its planned place
/^ *- spare05_nand0 /s/FIXED ( [0-9]* /FIXED ( 100008 /
