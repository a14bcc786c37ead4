s/^\(    write_data <= \)\({stage2_average, .*}\);$/\1ojai_mpt.rst_dsp_n ? \2 : 64'd0;/
