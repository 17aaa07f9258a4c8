# Revision bit 0 reads 1: its net moves from the TIELO to the TIEHI beside it
disconnect regs.metal_revision.g_bit[0].g_low.tie_cell L
connect spare_revision_high_0 H regs.metal_revision.value[0]
