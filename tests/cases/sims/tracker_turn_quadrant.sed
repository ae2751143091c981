s/2'b10: turn_i_on = double_i_plus_q <= 0;/2'b10: turn_i_on = double_i_plus_q >= 0;/
