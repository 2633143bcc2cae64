# Request FIFO entry written whenever a request is offered, also while the FIFO is full
s/if (push) begin/if (wr_valid) begin/
