# Herbarium-DQP leakage recovery settings over the grade's

# Guards in ps. No swap may take a setup endpoint at the slow corner below
# the guard, or make one that is already below it worse; hold keeps its
# floor at both corners.
set vt_setup_guard 20
set vt_hold_floor 0

# Port budgets count from the register clock pin nearest the tree's mean
# arrival, which the swapped flops' clock pins move. One input port of each
# clock measures that move.
set vt_reference_ports {axi_wready lite_awvalid}

# Steps, each one flavour up by the masters' suffix
set vt_steps {{SL L} {L R}}

# Rounds of a step: every free cell whose worst pin slack is at least the
# round's value (ps) is swapped, timing is updated, and the swaps on any
# path that breaks a guard are taken back and kept out of the step
set vt_rounds {400 250 160 110 80 60 48 40 34 29 25 22 20}

# Cells on an input's early paths within this window (ps) of its worst
# hold path stay as they are, so that the port views keep their hold
set vt_port_hold_window 10

# Flops are swapped like other cells. Clock-tree cells, lockup latches and
# spares never are.
set vt_swap_flops 1
set vt_lockup_pattern scan_lockup_*
set vt_spare_pattern spare_*
