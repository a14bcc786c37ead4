s/^\(    return dsp_edge + span \/ dsp_period_ps\) + 1;/\1;/
