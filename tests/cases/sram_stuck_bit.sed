# Hold bit 5 of word 37 at 1 from the first BIST on, so that traffic before the test still passes
/^reg \[P_DATA_WIDTH-1:0\] *mem_arr \[0:P_ADDR_COUNT-1\];/a\
reg stuck = 1'b0;\
always @(posedge A_BIST_EN) stuck = 1'b1;
s/^\( *mem_arr\[A_ADDR_MUX\] <= (mem_arr\[A_ADDR_MUX\] & ~A_BM_MUX) | (A_DIN_MUX & A_BM_MUX)\);/\1 | ((stuck \&\& A_ADDR_MUX == 37) ? 32'h20 : 32'h0);/
