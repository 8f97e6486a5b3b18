# A flush without a word writes one
s/^  assign accept = buf_write \&\& (hunting || running);$/  assign accept = (buf_write || flush) \&\& (hunting || running);/
