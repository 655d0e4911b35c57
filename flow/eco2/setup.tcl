# ECO 2 settings

# Layers of the touched nets' global routes. The plan lets the ECO change
# Metal1 to Metal5 and the vias between them, so TopMetal1 and TopVia1 keep
# the base's shapes. The detailed router takes the base's layers, or it would
# route anew every net that has wires on TopMetal1.
set eco_bottom_layer Metal2
set eco_top_layer Metal5
set eco_frozen_layers {TopVia1 TopMetal1 TopVia2 TopMetal2}

# Liberty's fanout limit, which a net that the ECO loads further must keep
set max_fanout 8

# Rounds of detailed routing while violations are left and their count falls
set eco_route_rounds 4

# Spare kinds that each group of the change takes from one cluster
set eco_clear_spares {or2_1 inv_2 and2_1}
set eco_id_spares {nor2_1 or2_1}
