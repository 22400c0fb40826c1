# io channel valid left out of the reset
/^      out_valid_q <= 1'b0;$/d
