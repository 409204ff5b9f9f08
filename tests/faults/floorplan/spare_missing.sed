# a spare NAND taken out
/^ *- spare05_nand0 /d
