# The snapshot register's gate open in reset, as every other gate is
s/^    if (request_rise) begin$/    if (request_rise || !rst_n) begin/
