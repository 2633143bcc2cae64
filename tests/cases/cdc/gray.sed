# Write pointer of every two-clock FIFO counted in binary instead of gray
s/wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);/wr_gray <= wr_bin_next;/
