s/wire chain_load = beam_valid;/wire chain_load = beam_valid | power_valid;/
