s/? 7'd70 : 7'd0;$/? 7'd70 : 7'd5;/
