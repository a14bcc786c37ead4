s/pass_step <= pass_step + 7'd1;/pass_step <= pass_step + 7'd2;/
