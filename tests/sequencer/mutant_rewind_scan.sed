s/^    end else if (rewind_scan) begin$/    end else if (1'b0) begin/
