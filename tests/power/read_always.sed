s/\.A_REN(enable & ~write)/.A_REN(~write)/
