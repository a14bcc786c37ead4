s/^\( *\)wire \( *\)acknowledge_seen;/\1wire \2acknowledge_synced;\n\1reg  \2acknowledge_seen;\n\n\1always @(posedge hclk or negedge bus_reset_n)\n\1  if (!bus_reset_n)\n\1    acknowledge_seen <= 1'b0;\n\1  else\n\1    acknowledge_seen <= acknowledge_synced;/
s/\.sync_out(acknowledge_seen)/.sync_out(acknowledge_synced)/
