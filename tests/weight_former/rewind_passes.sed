s/^\( *\)pass_count <= request_count;/\1pass_count <= pass_count;/
