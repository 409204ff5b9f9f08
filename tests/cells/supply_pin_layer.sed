# VSS pins on M8 instead of M9
/^    - VSS + NET VSS/,/;/ s/LAYER M9/LAYER M8/g
