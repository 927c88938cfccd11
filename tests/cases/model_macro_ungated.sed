# The first macro takes the clock itself, so one of twenty is behind no gate
0,/^    \.clk(_[0-9]*_),$/s//    .clk(clk_core),/
