/^  ojai_regs u_regs (/,/^  );/s/\.\(rst_n\|rst_table_n\)([a-z_]*)/.\1(rst_port_n)/
