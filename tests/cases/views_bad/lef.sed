/^  PIN req0_valid$/,/^  END req0_valid$/s/RECT  0 /RECT  0.048 /
/^  PIN hresp$/,/^  END hresp$/d
/^    LAYER M3 ;$/{N;d}
