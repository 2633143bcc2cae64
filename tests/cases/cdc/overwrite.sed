# Request FIFO takes a request while it is full
s/assign wr_ready = wr_rst_n && !full;/assign wr_ready = wr_rst_n;/
