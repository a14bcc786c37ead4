s/assign beat_data = skid_valid ? skid_data : pin_data;/assign beat_data = pin_valid ? pin_data : skid_data;/
