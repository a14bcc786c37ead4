s/^\(  wire pass_front = .*pass_allowed\) && !pass_skip\( && !rewind\)\{0,1\};/\1\2;/
