/^        STATE_WAIT: begin/,/end else if (cross_dsp_reset)/{
s/state <= STATE_IDLE;/state <= STATE_ERROR;/
s/ready_out <= 1'b1;/error_out <= 1'b0;/
}
