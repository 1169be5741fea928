# the map's first spare gate that is not an inverter is listed as an inverter, so its cluster lacks one of its kinds
0,/^spare_[^,]*,[^,]*,\(buf\|nand2\|nor2\|ao22\|oa22\|aoi22\|oai22\|xor2\|sdff\|icg\),/s/^\(spare_[^,]*,[^,]*,\)\(buf\|nand2\|nor2\|ao22\|oa22\|aoi22\|oai22\|xor2\|sdff\|icg\),/\1inv,/
