# Request FIFO offers its head while it is empty
s/assign rd_valid = rd_rst_n && !empty;/assign rd_valid = rd_rst_n;/
