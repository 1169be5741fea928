g00: standard, 14 cells at (11.6, 10.6), farthest 0.79 um
g01: standard, 14 cells at (32.6, 10.6), moved 2.5 um to (35.1, 10.6), farthest 9.99 um
g02: standard, 14 cells at (53.5, 10.6), farthest 1.39 um
g03: standard, 14 cells at (74.5, 10.6), farthest 1.30 um
g04: standard, 14 cells at (95.5, 10.6), moved 5.0 um to (98.0, 13.1), farthest 9.83 um
g05: standard, 14 cells at (116.5, 10.6), farthest 1.72 um
g06: standard, 14 cells at (137.5, 10.6), farthest 1.44 um
g07: standard, 14 cells at (158.5, 10.6), moved 5.0 um to (163.5, 10.6), farthest 9.70 um
g08: standard, 14 cells at (179.5, 10.6), farthest 3.50 um
g09: standard, 14 cells at (200.5, 10.6), farthest 1.06 um
g10: standard, 14 cells at (221.5, 10.6), moved 2.5 um to (224.0, 10.6), farthest 9.31 um
g11: standard, 14 cells at (242.4, 10.6), farthest 0.79 um
g12: standard, 14 cells at (11.6, 29.6), farthest 0.83 um
g13: standard, 14 cells at (32.6, 29.6), farthest 5.35 um
g14: standard, 14 cells at (53.5, 29.6), farthest 4.37 um
g15: standard, 14 cells at (74.5, 29.6), farthest 1.39 um
g16: standard, 14 cells at (95.5, 29.6), farthest 6.78 um
g17: standard, 14 cells at (116.5, 29.6), farthest 1.33 um
g18: standard, 14 cells at (137.5, 29.6), farthest 3.03 um
g19: standard, 14 cells at (158.5, 29.6), farthest 7.05 um
g20: standard, 14 cells at (179.5, 29.6), farthest 1.49 um
g21: standard, 14 cells at (200.5, 29.6), farthest 1.10 um
g22: standard, 14 cells at (221.5, 29.6), moved 2.5 um to (221.5, 32.1), farthest 8.71 um
g23: standard, 14 cells at (242.4, 29.6), farthest 1.42 um
g24: standard, 14 cells at (11.6, 48.6), farthest 2.01 um
g25: standard, 14 cells at (32.6, 48.6), farthest 1.52 um
g26: standard, 14 cells at (53.5, 48.6), farthest 2.06 um
g27: standard, 14 cells at (74.5, 48.6), farthest 1.30 um
g28: standard, 14 cells at (95.5, 48.6), farthest 1.28 um
g29: standard, 14 cells at (116.5, 48.6), farthest 1.55 um
g30: standard, 14 cells at (137.5, 48.6), farthest 1.53 um
g31: standard, 14 cells at (158.5, 48.6), farthest 2.64 um
g32: standard, 14 cells at (179.5, 48.6), farthest 1.35 um
g33: standard, 14 cells at (200.5, 48.6), farthest 1.47 um
g34: standard, 14 cells at (221.5, 48.6), farthest 1.83 um
g35: standard, 14 cells at (242.4, 48.6), farthest 1.40 um
vc0: change, 20 cells at (211.1, 36.5), farthest 7.94 um, beside ^u_victims\.way_valid\[
vc1: change, 20 cells at (200.5, 30.0), farthest 2.78 um, beside the victim queue head's compare with the spare entry
vc2: change, 20 cells at (174.8, 17.0), farthest 3.23 um, beside ^u_victims\.(flight_valid|flight_line|flight_ways|flight_set|flight_bank|overflow_count)[\[$]
pd0: change, 20 cells at (46.4, 29.8), farthest 1.92 um, beside ^g_bank\[0\]\.u_bank\.u_pending\.
pd1: change, 20 cells at (17.6, 42.7), farthest 2.00 um, beside ^g_bank\[1\]\.u_bank\.u_pending\.
pd2: change, 20 cells at (47.5, 49.7), farthest 5.40 um, beside ^g_bank\[2\]\.u_bank\.u_pending\.
pd3: change, 20 cells at (65.6, 22.3), farthest 2.88 um, beside ^g_bank\[3\]\.u_bank\.u_pending\.
vc1: aoi22_0, sdff_1 used by R4-5 (release 1.4), 16 of 18 left: inv 3, buf 2, nand2 3, nor2 2, ao22 1, oa22 1, oai22 1, xor2 1, sdff 1, icg 1
vc2: nand2_2 used by R4-5 (release 1.4), 17 of 18 left: inv 3, buf 2, nand2 2, nor2 2, ao22 1, oa22 1, aoi22 1, oai22 1, xor2 1, sdff 2, icg 1
vc2: tie net spare_vc2_lo also drives remap5182/B for R8-3 (release 1.4)
ciu_directory: 558 spares and 86 tie cells in 43 clusters, 1.58% of 35330 placed cells
ciu_directory: 3 spares used by changes, 555 free
