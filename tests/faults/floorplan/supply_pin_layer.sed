# VDD pins on M8 instead of M9
/^    - VDD + NET VDD/,/;/ s/LAYER M9/LAYER M8/g
