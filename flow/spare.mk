# Spare cells, read by the spare-cell scripts and stages
# One group, cell:count, inputs tied low to the group's own tie cell
SPARE_GROUP = SDFHx1_ASAP7_75t_L:1 ICGx1_ASAP7_75t_L:1 NAND2x1_ASAP7_75t_L:2 NOR2x1_ASAP7_75t_L:2 INVx1_ASAP7_75t_L:2 AND2x2_ASAP7_75t_L:2 OR2x2_ASAP7_75t_L:2 AOI22x1_ASAP7_75t_L:1 AO22x1_ASAP7_75t_L:1 AO21x1_ASAP7_75t_L:1 XOR2x2_ASAP7_75t_L:1 AND4x1_ASAP7_75t_L:1 OR4x1_ASAP7_75t_L:1 BUFx2_ASAP7_75t_L:2 HB2xp67_ASAP7_75t_L:2
SPARE_TIE = TIELOx1_ASAP7_75t_L
SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_L
# Groups are centered this close to the registers that they cover (um), so
# that the group's cells, spread by legalization, stay within the 30 um rule.
SPARE_REACH = 24
# Candidate centers lie on this grid, which must be finer than the free width
# of the narrowest macro channel (8.64 um less 2 um each side in the compact
# outline), or registers deep in a channel are out of reach.
SPARE_GRID = 2.5
SPARE_AREA_SHARE = 1.5
