# Flow settings for assabet_voq, by stage

# design
set design assabet_voq
set clock_period 13.333
set setup_uncertainty 0.4
set func_sdc constraints/func.sdc

# kit
set kit $::env(PDK_ROOT)/sky130A
set cell_prefix sky130_fd_sc_hd__
set technology_lef $kit/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
# The set-up's copy of the cell LEF gives the diode cell no gate area.
set cell_lefs [list $::env(TECH)/sky130_fd_sc_hd.lef $kit/libs.ref/sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef]
set corner_liberty [dict create \
    ss $kit/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    ff $kit/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set setup_corner ss
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# synthesis
# Synthesis sees no wire, and the chase's hop of up to 1.8 mm between the banks takes about 2 ns at ss once buffered.
set synthesis_setup_margin 2.0
set tie_cell [list ${cell_prefix}conb_1 HI LO]
set port_buffer ${cell_prefix}buf_2

# floorplan
# Floorplan timing is still that of the netlist, with no wire.
set floorplan_setup_margin 2.0
set target_utilization 0.45
set aspect_ratio 1.6
# Core (um), sized for the port-1 store's 208,216 um2 of cells and the taps at the target utilization. The macro rows
# set the width, so the height is the least that keeps the die within 1.7:1 (44.2% at the floorplan). The outline
# frozen before that change (2027.22 x 1251.20 um) left its cells at 35.6%.
set core_size {2027.220 1188.640}
set die_margin 5.0
set macro_channel 30.0
set macro_halo 2.0
set tap_cell ${cell_prefix}tapvpwrvgnd_1
set tap_distance 14
set signal_layers {met1 met2 met3 met4}
# Clock nets take met3 and met4, which the set-up's clock wire estimate assumes. On met1 and met2 the global route
# put 0.95 ns more on the insertion delay and tripled the skew.
set clock_layers {met3 met4}
set horizontal_pin_layer met3
set vertical_pin_layer met2

# macro rows, west to east
# Every macro is MX in the north row and R0 in the south row, so that port 1, the read port whose data each one uses,
# faces the band.
set north_row {
    u_core.u_desc_store.u_bank0.u_sram MX
    u_core.u_desc_store.u_bank1.u_sram MX
    u_core.u_queue_state.u_qstate.u_sram MX
}
set south_row {
    u_core.u_desc_store.u_bank2.u_sram R0
    u_core.u_desc_store.u_bank3.u_sram R0
    u_core.u_release.u_stats.u_sram R0
}

# SRAMs whose upper edge sat 0.8 um above a multiple of 6.9 um routed cleanly on this kit, where other offsets
# overflowed at their pins.
set sram_grid 6.9
set sram_grid_offset 0.8

# power grid
set power_net VPWR
set ground_net VGND
set rail_width 0.48
set met4_strap {-width 1.6 -pitch 27.14 -offset 13.57}
set met5_strap {-width 3.2 -pitch 27.2 -offset 13.6}

# placement
# Placement sees neither the clock tree's skew, which may reach 0.6 ns, nor routing detours.
set placement_setup_margin 0.8
# The logic fills a band about 300 um tall between the macro rows, and nothing routes over the macros below met5.
# At a target of 0.55 the placer packed the band's middle and left its edges thin, and global route overflowed
# there, so the target sits just above the band's utilization at placement.
set placement_density 0.50
# In its routability phase the placer raised its own target to 0.78 to make room for the cells that it inflated,
# and packed the band's south edge by the release logic past full. Held to 0.75, the 20 um bins at 90% or more
# went from 48 to 9 at placement, and the first global route's wire from 3.32 m to 3.22 m.
set placement_max_density 0.75
# The band's west end, this wide (um) from the core's edge, takes at most this share of its area (per cent) in global
# placement.
set west_end_width 80
set west_end_density 50

# clock tree
# After the tree, only routing detours and coupling remain unseen. In the run with the west-end blockage the tree stage
# read +0.617 ns and the route's own extraction -0.351 ns, which the ECO repaired to +0.085 ns; at 0.4 the stage less
# its margin (0.217 ns) was more optimistic than that.
set clock_tree_setup_margin 0.6
set clock_root_buffer ${cell_prefix}clkbuf_16
set clock_trunk_buffer ${cell_prefix}clkbuf_16
set clock_branch_buffer ${cell_prefix}clkbuf_16
set clock_tap_buffer ${cell_prefix}clkbuf_16
set clock_local_root_buffer ${cell_prefix}clkbuf_8
set clock_tree_buffers [list ${cell_prefix}clkbuf_4 ${cell_prefix}clkbuf_8 ${cell_prefix}clkbuf_16]
set clock_cluster_size 30
set clock_cluster_diameter 100
set clock_gate_cell ${cell_prefix}sdlclkp_4
set clock_gate_slew 0.6
set control_clock_gate u_clock_reset.u_ctrl_gate.u_icg
# Register clock pins are held to 150 ps of slew at typical, about 0.25 ns at ss, and the estimate at placement
# runs below the extraction.
set clock_leaf_slew 0.15
set clock_leaf_buffer ${cell_prefix}clkbuf_8
set clock_leaf_pitch 60
set clock_leaf_size 12
set macro_clock_buffer ${cell_prefix}clkbuf_8
# A delay buffer adds about 0.24 ns at ss, so a group is moved when it is off by more than half of that.
set clock_delay_buffer ${cell_prefix}clkbuf_4
set clock_balance_step 0.12
set clock_delay_buffer_ns 0.24
set clock_balance_passes 4
# Hold is repaired at the fast corner with this much to spare, for the wires that routing adds.
set hold_margin 0.1

# global route
# Nothing routes over the SRAMs below met5, so every wire runs in the band between the macro rows and in the
# channels, and most of the traffic is east-west. Where the band looks full, the global router leads nets round a
# macro row by the die edge's channels, and the detailed router follows. At 0.15, 0.25, 0 and 0.05 on met1 to met4
# the global route detoured far less, but it packed the band, and the detailed router still had 62,013 markers after
# its third pass against 44,244. The ECO's routes take the same adjustments.
set global_route_adjustments {met1 0.25 met2 0.35 met3 0.05 met4 0.1}

# Global route estimates the wires within 5% of extraction, about 0.15 ns on the longest paths.
set global_route_setup_margin 0.15
# The design repair at global route aims this far (per cent) below the slew and capacitance limits. The estimate reads
# a tenth of the nets over 100 um at 0.81 times their extraction or less (at ss, on the route shared by the runs of
# 5528339 and 070b10d), and that routed block read 75 slew and 3 capacitance misses on its extraction before the ECO,
# among them 788 um of wire behind a buf_8, which no resizing in the ECO mends.
set global_route_design_margin 20

# detailed route
# A net that the global route led more than this far beyond its pins' box takes that box as its guides, where its pins
# stand in the band and its guides leave it, or where it is a clock net.
set straighten_distance 100.0
# Antennas are repaired on the global route's wires with this ratio margin (per cent).
set global_route_antenna_margin 20
set fill_cells [list ${cell_prefix}fill_8 ${cell_prefix}fill_4 ${cell_prefix}fill_2 ${cell_prefix}fill_1]
