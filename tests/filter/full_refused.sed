s/\.enable(result_valid && (fifo_write == slot))/.enable(result_valid \&\& (fifo_write == slot) \&\& (fifo_count != 3'd4))/
