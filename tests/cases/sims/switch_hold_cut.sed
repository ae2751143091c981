# Every clock mux lets go of its old clock at once instead of holding it for 4 more edges
s/\.A1(\\u_clk_mux\.hold_\([wn]\) )/.A1(\\u_clk_mux.steady_\1 )/
