/^      aged_q <= 4'd0;$/d
