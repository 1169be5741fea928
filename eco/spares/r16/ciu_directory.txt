g00: standard, 14 cells at (11.6, 10.6), farthest 0.79 um
g01: standard, 14 cells at (32.6, 10.6), moved 5.0 um to (37.6, 10.6), farthest 8.13 um
g02: standard, 14 cells at (53.5, 10.6), farthest 1.15 um
g03: standard, 14 cells at (74.5, 10.6), farthest 1.48 um
g04: standard, 14 cells at (95.5, 10.6), moved 5.0 um to (100.5, 10.6), farthest 8.13 um
g05: standard, 14 cells at (116.5, 10.6), farthest 4.67 um
g06: standard, 14 cells at (137.5, 10.6), farthest 1.12 um
g07: standard, 14 cells at (158.5, 10.6), moved 5.0 um to (153.5, 10.6), farthest 8.06 um
g08: standard, 14 cells at (179.5, 10.6), farthest 7.79 um
g09: standard, 14 cells at (200.5, 10.6), farthest 2.42 um
g10: standard, 14 cells at (221.5, 10.6), moved 2.5 um to (224.0, 10.6), farthest 9.31 um
g11: standard, 14 cells at (242.4, 10.6), farthest 0.79 um
g12: standard, 14 cells at (11.6, 29.6), farthest 3.68 um
g13: standard, 14 cells at (32.6, 29.6), farthest 4.78 um
g14: standard, 14 cells at (53.5, 29.6), farthest 3.90 um
g15: standard, 14 cells at (74.5, 29.6), farthest 2.22 um
g16: standard, 14 cells at (95.5, 29.6), farthest 6.64 um
g17: standard, 14 cells at (116.5, 29.6), farthest 1.39 um
g18: standard, 14 cells at (137.5, 29.6), farthest 1.37 um
g19: standard, 14 cells at (158.5, 29.6), farthest 8.29 um
g20: standard, 14 cells at (179.5, 29.6), farthest 1.68 um
g21: standard, 14 cells at (200.5, 29.6), farthest 1.40 um
g22: standard, 14 cells at (221.5, 29.6), farthest 6.67 um
g23: standard, 14 cells at (242.4, 29.6), farthest 2.21 um
g24: standard, 14 cells at (11.6, 48.6), farthest 2.31 um
g25: standard, 14 cells at (32.6, 48.6), farthest 6.27 um
g26: standard, 14 cells at (53.5, 48.6), farthest 6.43 um
g27: standard, 14 cells at (74.5, 48.6), farthest 1.28 um
g28: standard, 14 cells at (95.5, 48.6), farthest 1.15 um
g29: standard, 14 cells at (116.5, 48.6), farthest 1.74 um
g30: standard, 14 cells at (137.5, 48.6), farthest 1.28 um
g31: standard, 14 cells at (158.5, 48.6), farthest 2.82 um
g32: standard, 14 cells at (179.5, 48.6), farthest 1.54 um
g33: standard, 14 cells at (200.5, 48.6), farthest 1.13 um
g34: standard, 14 cells at (221.5, 48.6), farthest 2.17 um
g35: standard, 14 cells at (242.4, 48.6), farthest 1.38 um
vc0: change, 20 cells at (227.8, 42.9), moved 5.0 um to (225.3, 45.4), farthest 9.91 um, beside ^u_victims\.way_valid\[
vc1: change, 20 cells at (200.5, 30.0), farthest 5.64 um, beside the victim queue head's compare with the spare entry
vc2: change, 20 cells at (185.1, 17.8), farthest 1.83 um, beside ^u_victims\.(flight_valid|flight_line|flight_ways|flight_set|flight_bank|overflow_count)[\[$]
pd0: change, 20 cells at (14.0, 39.9), farthest 6.50 um, beside ^g_bank\[0\]\.u_bank\.u_pending\.
pd1: change, 20 cells at (53.6, 23.9), farthest 5.57 um, beside ^g_bank\[1\]\.u_bank\.u_pending\.
pd2: change, 20 cells at (39.2, 48.3), farthest 4.88 um, beside ^g_bank\[2\]\.u_bank\.u_pending\.
pd3: change, 20 cells at (71.7, 27.8), farthest 1.52 um, beside ^g_bank\[3\]\.u_bank\.u_pending\.
ciu_directory: 558 spares and 86 tie cells in 43 clusters, 1.54% of 36238 placed cells
ciu_directory: 0 spares used by changes, 558 free
