s/^      pass_active <= 1'b0;$/      pass_active <= pass_active === 1'b1;/
s/^      pass_step <= 7'd0;$/      pass_step <= (pass_active === 1'b1) ? pass_step : 7'd0;/
s/^      table_write <= 1'b0;$/      table_write <= (pass_active === 1'b1) \&\& table_write;/
