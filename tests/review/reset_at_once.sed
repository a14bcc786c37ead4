s/assign rst_out_n = clear2 | test_mode;/assign rst_out_n = stage2 | test_mode;/
