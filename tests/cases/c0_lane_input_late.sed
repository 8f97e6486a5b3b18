# Input register loaded one cycle late
s/^    if (in_valid) begin$/    if (in_valid_q) begin/
