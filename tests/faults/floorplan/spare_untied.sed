# one input of a spare NAND taken off its tie
s/( spare05_nand0 A )//
