s/localparam FIRST_PLACES = 3;/localparam FIRST_PLACES = 2;/
