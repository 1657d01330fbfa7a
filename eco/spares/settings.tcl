# How each spare configuration packs the cells of a cluster into its window.
#   nearest: each cell, widest first, at the free site nearest the cluster's point.
#   tracks:  each cell at the place and orientation that leaves most of the M2 tracks over its tied
#            pins free of routed wires, within the spread that the reach rule allows, so that the
#            router moves fewer neighbouring wires to reach the spare inputs.
# velvetleaf_ime_spares was signed off with the nearest packing, and its base layers are the
# taped-out ones (their SHA-256 is in base_layers.sha256), so it keeps that packing.
set spare_packing [dict create \
  velvetleaf_ime_spares      nearest \
  velvetleaf_ime_1200_spares tracks \
]
