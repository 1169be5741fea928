# every clock gate held open, as if its enable were stuck high
s/\.ENA([^)]*)/.ENA(1'b1)/g
