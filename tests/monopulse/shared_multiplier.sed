s/localparam EL_RE = 5'd3;/localparam EL_RE = 5'd2;/
