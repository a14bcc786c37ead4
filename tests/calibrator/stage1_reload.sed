s/\.enable(rotate_now),/.enable(rotate_now || load_write),/
