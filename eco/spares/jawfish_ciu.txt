n00: standard, 14 cells at (15.3, 205.0), farthest 1.32 um
n01: standard, 14 cells at (43.8, 205.0), farthest 1.89 um
n02: standard, 14 cells at (72.2, 205.0), farthest 2.10 um
n03: standard, 14 cells at (100.7, 205.0), farthest 4.73 um
n04: left out, no room within 12.0 um of any point within 12.0 um of (129.1, 205.0)
n05: left out, no room within 12.0 um of any point within 12.0 um of (157.6, 205.0)
n06: standard, 14 cells at (186.0, 205.0), farthest 5.46 um
n07: standard, 14 cells at (214.5, 205.0), farthest 2.27 um
n08: standard, 14 cells at (242.9, 205.0), farthest 1.91 um
n09: standard, 14 cells at (271.4, 205.0), farthest 8.01 um
n10: standard, 14 cells at (299.8, 205.0), farthest 8.64 um
n11: standard, 14 cells at (328.3, 205.0), farthest 3.38 um
xb00: change, 20 cells at (27.2, 200.0), farthest 3.88 um
xb01: change, 20 cells at (79.4, 200.0), farthest 4.07 um
xb02: left out, no room within 12.0 um of any point within 12.0 um of (131.7, 200.0)
xb03: change, 20 cells at (183.9, 200.0), farthest 2.40 um
h00: standard, 14 cells at (22.4, 129.9), farthest 0.79 um
h01: standard, 14 cells at (65.1, 129.9), farthest 0.82 um
h02: standard, 14 cells at (107.8, 129.9), farthest 0.80 um
h03: standard, 14 cells at (150.5, 129.9), farthest 1.01 um
h04: standard, 14 cells at (193.1, 129.9), farthest 0.79 um
h05: standard, 14 cells at (235.8, 129.9), farthest 0.80 um
h06: standard, 14 cells at (278.5, 129.9), farthest 0.77 um
h07: standard, 14 cells at (321.2, 129.9), farthest 0.78 um
w00: standard, 14 cells at (21.3, 150.0), farthest 0.82 um
w01: standard, 14 cells at (61.7, 150.0), farthest 0.82 um
v00: standard, 14 cells at (21.3, 180.0), farthest 0.83 um
v01: standard, 14 cells at (61.7, 180.0), farthest 0.84 um
l00: standard, 14 cells at (87.7, 65.0), farthest 0.80 um
m00: standard, 14 cells at (172.4, 65.0), farthest 0.80 um
r00: standard, 14 cells at (257.1, 65.0), farthest 0.80 um
aq0: change, 20 cells at (258.4, 204.9), farthest 6.09 um, beside ^u_arbiter\.g_queue\[0\]\.
aq1: change, 20 cells at (278.9, 207.2), farthest 9.18 um, beside ^u_arbiter\.g_queue\[1\]\.
aq2: change, 20 cells at (298.3, 202.9), farthest 10.54 um, beside ^u_arbiter\.g_queue\[2\]\.
aq3: change, 20 cells at (265.8, 201.0), farthest 10.93 um, beside ^u_arbiter\.g_queue\[3\]\.
jawfish_ciu: 426 spares and 64 tie cells in 32 clusters, 1.48% of 28689 placed cells
jawfish_ciu: 0 spares used by changes, 426 free
