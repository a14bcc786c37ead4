s/out_data <= hold_valid ? hold_data : request_data;/out_data <= request_data;/
