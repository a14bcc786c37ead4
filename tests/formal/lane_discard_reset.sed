s/^module ojai_lane (/module ojai_lane_mutant (/
s/^\( *\)partial_discard <= 1.b0;/\1partial_discard <= capture_discard;/
