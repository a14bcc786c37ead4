s/\.enable(table_read_last),/.enable(table_read_last || load_write),/
