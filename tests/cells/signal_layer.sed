# signal wires on M3 moved to M8
/^NETS/,/^END NETS/ s/\(ROUTED\|NEW\) M3 /\1 M8 /
