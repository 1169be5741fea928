g00: standard, 14 cells at (12.9, 9.3), farthest 1.95 um
g01: standard, 14 cells at (36.5, 9.3), farthest 1.45 um
g02: standard, 14 cells at (60.1, 9.3), farthest 1.06 um
g03: standard, 14 cells at (12.9, 25.8), farthest 1.53 um
g04: standard, 14 cells at (36.5, 25.8), farthest 1.80 um
g05: standard, 14 cells at (60.1, 25.8), farthest 1.44 um
g06: standard, 14 cells at (12.9, 42.4), farthest 2.77 um
g07: standard, 14 cells at (36.5, 42.4), farthest 2.63 um
g08: standard, 14 cells at (60.1, 42.4), farthest 2.07 um
g09: standard, 14 cells at (12.9, 58.9), farthest 1.66 um
g10: standard, 14 cells at (36.5, 58.9), farthest 2.70 um
g11: standard, 14 cells at (60.1, 58.9), farthest 1.29 um
g12: standard, 14 cells at (12.9, 75.4), farthest 2.81 um
g13: standard, 14 cells at (36.5, 75.4), farthest 2.63 um
g14: standard, 14 cells at (60.1, 75.4), farthest 3.96 um
g15: standard, 14 cells at (12.9, 91.9), farthest 3.71 um
g16: standard, 14 cells at (36.5, 91.9), farthest 2.29 um
g17: standard, 14 cells at (60.1, 91.9), farthest 1.38 um
g18: standard, 14 cells at (12.9, 108.4), farthest 1.51 um
g19: standard, 14 cells at (36.5, 108.4), farthest 1.26 um
g20: standard, 14 cells at (60.1, 108.4), farthest 1.48 um
hz0: change, 20 cells at (21.6, 82.0), farthest 2.64 um, beside ^u_hazard\.(valid|ready|parked|tail)\[
hz1: change, 20 cells at (36.0, 56.9), farthest 4.94 um, beside ^u_hazard\.(release_record|compare_record|done_entry)\[
mt0: change, 20 cells at (54.0, 104.0), farthest 3.81 um, beside ^u_meter\.bucket\[
ciu_lane: 306 spares and 48 tie cells in 24 clusters, 1.26% of 24358 placed cells
ciu_lane: 0 spares used by changes, 306 free
