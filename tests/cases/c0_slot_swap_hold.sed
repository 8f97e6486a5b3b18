# Select registers of a slot held in the cycle after its port's map swap
/select_port <= 2'd0;/{
n
s/end else begin/end else if (row_bank[owner] == bank) begin/
}
