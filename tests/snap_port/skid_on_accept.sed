s/\.enable(pin_to_skid)/.enable(pin_to_skid \& accept)/
