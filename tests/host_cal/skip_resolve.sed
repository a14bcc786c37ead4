s/^\(  wire pass_front = .*pass_allowed\) && !pass_skip;/\1;/
