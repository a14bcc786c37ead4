s/localparam EL_IM = 5'd4;/localparam EL_IM = 5'd7;/
