# Revision bit 0 (config bit 16) reads 1: its net moves from the TIELO to the
# TIEHI beside it. Synthesis names this net after the bridge's own revision
# signal, where the tile's net keeps the wrapper's port name.
disconnect u_reg_bridge.u_metal_revision.g_bit[0].g_low.tie_cell L
connect spare_revision_high_0 H u_reg_bridge.revision[0]
