s/^  localparam \[3:0\] AGE_LAST = WRITE_AGE_LIMIT - 1;$/  localparam [3:0] AGE_LAST = WRITE_AGE_LIMIT - 2;/
