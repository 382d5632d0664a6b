# Functional ECO settings

# new registers, built as the kit update builds its flops
set fix_flop sg13g2_dfrbpq_2
set fix_scan_mux sg13g2_mux2_1
set fix_tie_high sg13g2_tiehi

# buffer below each new clock gate, of a size that the clock tree uses
set fix_clock_buffer sg13g2_buf_4

# buffer for a new load of a control net whose tree has no room
set fix_fanout_buffer sg13g2_buf_2

# Cells that the cones' walk never removes: registers, latches, clock gates
# and the bus keeper.
set kept_masters {^sg13g2_(s?dfr|dl[hl]|s?lgcp|sighold)}

# Spare cells, about one in a hundred of the logic cells, in groups of one
# of each kind, with a tie cell of their own for every spare.
set spare_share 0.01
set spare_kinds {
  flop  sg13g2_dfrbpq_2 1
  nand  sg13g2_nand2_2  2
  nor   sg13g2_nor2_2   2
  inv   sg13g2_inv_2    2
  mux   sg13g2_mux2_2   1
  buf   sg13g2_buf_2    1
}
set spare_tie sg13g2_tielo

# Placement window of a group, wide enough for its cells and ties
set spare_group_width 40.0

# the constraints' fanout limit, which new loads on old nets keep to
set fanout_limit 8

# Routing rounds of the changed nets. A patch of several hundred cells left
# antenna and spacing faults after the release's three rounds.
set route_repair_rounds 12

# Setup slack that repair keeps on the new cells at placement. The routed
# wires of a large patch took up to 1.1 ns from its paths, whose cells lie
# where the locked old cells left room.
set patch_setup_margin 1.0

# Target density of the new cells' global placement, above the routed
# partition's 56% so that they take the gaps among the old cells
set patch_density 0.7

# Hold margin of the repair on the routed patch, on extracted wires
set route_hold_margin 0.05

# Old cells that the placement of the patch may shift, those of the modules
# that the fixes change. Their registers stay on their clock leaves.
set patch_movable {u_demapper.* u_desynchronizer.*}

# Distance in um from a register to the buffer of its clock leaf, beyond
# which the patch gives it a nearer leaf. A leaf that had lost every old
# register drove new ones 250 to 350 um away at 176 ps of slew.
set patch_leaf_reach 80

# Top layer of the global routes of the nets that the patch routes again.
# Over the SRAMs the long nets of a patch left spacing faults on TopMetal1
# beside the supply straps that twelve rounds did not clear. Nets that the
# router takes up again for a fault keep the whole stack, so old wires keep
# their layers.
set patch_top_layer Metal5
