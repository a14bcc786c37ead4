s/localparam EL_FIRST = 5'd11;/localparam EL_FIRST = 5'd10;/
