s/^\( *wire \[7:0\] rewind_track = context_track\)\[request_pointer\];/\1[allocate_slot - 2'd1];/
