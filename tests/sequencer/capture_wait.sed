s/SCAN_CAPTURE: scan_state <= SCAN_FORM;/SCAN_CAPTURE: scan_state <= commit_valid ? SCAN_CAPTURE : SCAN_FORM;/
