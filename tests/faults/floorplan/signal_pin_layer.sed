# clk pin above the top signal layer
/^    - clk + NET clk /,/;/ s/LAYER M4/LAYER M8/
