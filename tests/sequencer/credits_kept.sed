s/^\( *credits <= credits\) + prepared_count\( + .*\)$/\1\2/
