s/\.enable(add),/.enable(product_valid),/
