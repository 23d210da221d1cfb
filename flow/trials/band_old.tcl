# Routing trial on the floorplan of release 1.3: banks in pairs facing a shared band, with
# Metal3 at the partition's adjustment of 0.5 (the top's 0.3 was chosen because 0.5 overflowed).
set bank_orientations {MX R0 MX R0 MX}
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
