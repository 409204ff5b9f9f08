# pt_out_data[0] moved 100 um east of pt_in_data[0]
/^    - pt_out_data\[0\] /,/;/ s/\(PLACED\|FIXED\) ( \([0-9]*\) /\1 ( 1\2 /
