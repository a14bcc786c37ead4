s/^\( *rewind_pending <= \)!rewind && (\(.*\));$/\1\2;/
