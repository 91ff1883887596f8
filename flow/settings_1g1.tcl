# Herbarium-DQP 1.1 GHz grade settings over the base's

# Run
set flow_sdc constraints/1g1/func.sdc

# Floorplan: the pins of release 1.4, which keeps those of releases 1.0 to
# 1.3, so that the layout drops into the same place of the quadrant
set pin_start flow/release-1.4-frame.def

# Spare cells for metal-only changes: about 1% of the cells, in groups of
# mixed gates beside a tie cell, spread evenly over the rows after global
# placement. The kit has no multiplexer cell, so AO22 stands for one. The
# floorplan check wants a group in each region of this grid that has free
# rows.
set spare_share 0.01
set spare_tie TIELOx1_ASAP7_75t_R
set spare_group {INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
    AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AO22x1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R}
set spare_regions {4 6}

# Timing from the clock tree on: setup repair keeps a margin for what
# detailed routing takes from the global route's estimate
set setup_margin 20
