# clk's pin shape moves 0.1 um below the die's south edge.
s/RECT  116.88 0 116.904 0.192 ;/RECT  116.88 -0.1 116.904 0.092 ;/
