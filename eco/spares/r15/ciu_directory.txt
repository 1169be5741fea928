g00: standard, 14 cells at (11.6, 10.6), farthest 0.79 um
g01: standard, 14 cells at (32.6, 10.6), moved 5.0 um to (27.6, 10.6), farthest 8.65 um
g02: standard, 14 cells at (53.5, 10.6), farthest 1.44 um
g03: standard, 14 cells at (74.5, 10.6), farthest 1.00 um
g04: standard, 14 cells at (95.5, 10.6), moved 7.5 um to (88.0, 10.6), farthest 7.56 um
g05: standard, 14 cells at (116.5, 10.6), farthest 3.61 um
g06: standard, 14 cells at (137.5, 10.6), farthest 2.65 um
g07: standard, 14 cells at (158.5, 10.6), moved 7.5 um to (151.0, 10.6), farthest 8.33 um
g08: standard, 14 cells at (179.5, 10.6), farthest 5.71 um
g09: standard, 14 cells at (200.5, 10.6), farthest 2.21 um
g10: standard, 14 cells at (221.5, 10.6), moved 2.5 um to (224.0, 10.6), farthest 9.31 um
g11: standard, 14 cells at (242.4, 10.6), farthest 0.79 um
g12: standard, 14 cells at (11.6, 29.6), farthest 4.60 um
g13: standard, 14 cells at (32.6, 29.6), farthest 4.86 um
g14: standard, 14 cells at (53.5, 29.6), farthest 1.29 um
g15: standard, 14 cells at (74.5, 29.6), farthest 5.68 um
g16: standard, 14 cells at (95.5, 29.6), farthest 5.91 um
g17: standard, 14 cells at (116.5, 29.6), farthest 1.06 um
g18: standard, 14 cells at (137.5, 29.6), farthest 1.12 um
g19: standard, 14 cells at (158.5, 29.6), farthest 5.18 um
g20: standard, 14 cells at (179.5, 29.6), farthest 1.26 um
g21: standard, 14 cells at (200.5, 29.6), farthest 1.37 um
g22: standard, 14 cells at (221.5, 29.6), farthest 6.62 um
g23: standard, 14 cells at (242.4, 29.6), farthest 2.69 um
g24: standard, 14 cells at (11.6, 48.6), farthest 1.46 um
g25: standard, 14 cells at (32.6, 48.6), farthest 4.76 um
g26: standard, 14 cells at (53.5, 48.6), farthest 2.78 um
g27: standard, 14 cells at (74.5, 48.6), farthest 2.82 um
g28: standard, 14 cells at (95.5, 48.6), farthest 2.71 um
g29: standard, 14 cells at (116.5, 48.6), farthest 1.77 um
g30: standard, 14 cells at (137.5, 48.6), farthest 2.85 um
g31: standard, 14 cells at (158.5, 48.6), farthest 3.39 um
g32: standard, 14 cells at (179.5, 48.6), farthest 1.30 um
g33: standard, 14 cells at (200.5, 48.6), farthest 1.92 um
g34: standard, 14 cells at (221.5, 48.6), farthest 1.37 um
g35: standard, 14 cells at (242.4, 48.6), farthest 2.06 um
vc0: change, 20 cells at (230.1, 39.6), farthest 9.46 um, beside ^u_victims\.way_valid\[
vc1: change, 20 cells at (200.5, 30.0), farthest 2.89 um, beside the victim queue head's compare with the spare entry
vc2: change, 20 cells at (186.1, 17.9), farthest 3.87 um, beside ^u_victims\.(flight_valid|flight_line|flight_ways|flight_set|flight_bank|overflow_count)[\[$]
pd0: change, 20 cells at (12.3, 40.9), farthest 1.70 um, beside ^g_bank\[0\]\.u_bank\.u_pending\.
pd1: change, 20 cells at (53.7, 23.0), farthest 8.12 um, beside ^g_bank\[1\]\.u_bank\.u_pending\.
pd2: change, 20 cells at (72.4, 32.3), farthest 4.21 um, beside ^g_bank\[2\]\.u_bank\.u_pending\.
pd3: change, 20 cells at (36.4, 46.8), farthest 6.41 um, beside ^g_bank\[3\]\.u_bank\.u_pending\.
ciu_directory: 558 spares and 86 tie cells in 43 clusters, 1.45% of 38430 placed cells
ciu_directory: 0 spares used by changes, 558 free
