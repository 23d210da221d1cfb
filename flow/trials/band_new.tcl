# The same routing trial on the present floorplan: each bank's pins face a band of their own.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
