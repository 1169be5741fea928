g00: standard, 14 cells at (11.6, 10.6), farthest 0.79 um
g01: standard, 14 cells at (32.6, 10.6), moved 2.5 um to (35.1, 10.6), farthest 9.85 um
g02: standard, 14 cells at (53.5, 10.6), farthest 1.81 um
g03: standard, 14 cells at (74.5, 10.6), farthest 1.54 um
g04: standard, 14 cells at (95.5, 10.6), moved 2.5 um to (98.0, 10.6), farthest 9.86 um
g05: standard, 14 cells at (116.5, 10.6), farthest 1.43 um
g06: standard, 14 cells at (137.5, 10.6), farthest 1.10 um
g07: standard, 14 cells at (158.5, 10.6), moved 5.0 um to (163.5, 10.6), farthest 7.56 um
g08: standard, 14 cells at (179.5, 10.6), farthest 2.46 um
g09: standard, 14 cells at (200.5, 10.6), farthest 1.57 um
g10: standard, 14 cells at (221.5, 10.6), moved 2.5 um to (224.0, 10.6), farthest 9.31 um
g11: standard, 14 cells at (242.4, 10.6), farthest 0.79 um
g12: standard, 14 cells at (11.6, 29.6), farthest 1.39 um
g13: standard, 14 cells at (32.6, 29.6), farthest 5.94 um
g14: standard, 14 cells at (53.5, 29.6), farthest 3.52 um
g15: standard, 14 cells at (74.5, 29.6), farthest 2.64 um
g16: standard, 14 cells at (95.5, 29.6), farthest 4.70 um
g17: standard, 14 cells at (116.5, 29.6), farthest 0.90 um
g18: standard, 14 cells at (137.5, 29.6), farthest 2.75 um
g19: standard, 14 cells at (158.5, 29.6), moved 2.5 um to (156.0, 29.6), farthest 7.52 um
g20: standard, 14 cells at (179.5, 29.6), farthest 1.37 um
g21: standard, 14 cells at (200.5, 29.6), farthest 1.37 um
g22: standard, 14 cells at (221.5, 29.6), farthest 5.86 um
g23: standard, 14 cells at (242.4, 29.6), farthest 2.17 um
g24: standard, 14 cells at (11.6, 48.6), farthest 3.16 um
g25: standard, 14 cells at (32.6, 48.6), farthest 2.38 um
g26: standard, 14 cells at (53.5, 48.6), farthest 6.47 um
g27: standard, 14 cells at (74.5, 48.6), farthest 0.79 um
g28: standard, 14 cells at (95.5, 48.6), farthest 1.20 um
g29: standard, 14 cells at (116.5, 48.6), farthest 3.21 um
g30: standard, 14 cells at (137.5, 48.6), farthest 4.02 um
g31: standard, 14 cells at (158.5, 48.6), farthest 3.79 um
g32: standard, 14 cells at (179.5, 48.6), farthest 1.18 um
g33: standard, 14 cells at (200.5, 48.6), farthest 1.22 um
g34: standard, 14 cells at (221.5, 48.6), farthest 1.63 um
g35: standard, 14 cells at (242.4, 48.6), farthest 1.40 um
vc0: change, 20 cells at (227.3, 43.5), farthest 8.29 um, beside ^u_victims\.way_valid\[
vc1: change, 20 cells at (200.5, 30.0), farthest 3.43 um, beside the victim queue head's compare with the spare entry
vc2: change, 20 cells at (185.5, 18.6), farthest 5.09 um, beside ^u_victims\.(flight_valid|flight_line|flight_ways|flight_set|flight_bank|overflow_count)[\[$]
pd0: change, 20 cells at (46.9, 27.2), farthest 4.23 um, beside ^g_bank\[0\]\.u_bank\.u_pending\.
pd1: change, 20 cells at (12.2, 37.9), farthest 6.32 um, beside ^g_bank\[1\]\.u_bank\.u_pending\.
pd2: change, 20 cells at (69.2, 28.1), farthest 7.08 um, beside ^g_bank\[2\]\.u_bank\.u_pending\.
pd3: change, 20 cells at (42.4, 50.1), farthest 8.09 um, beside ^g_bank\[3\]\.u_bank\.u_pending\.
ciu_directory: 558 spares and 86 tie cells in 43 clusters, 1.46% of 38221 placed cells
ciu_directory: 0 spares used by changes, 558 free
