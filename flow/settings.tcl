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
set cell_lefs [list $kit/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $kit/libs.ref/sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef]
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
# The banks are R0 in the north row and MX in the south row, and the queue-state and statistics macros MX and R0,
# so that the read port that each one uses faces the band.
set north_row {
    u_core.u_desc_store.u_bank0.u_sram R0
    u_core.u_desc_store.u_bank1.u_sram R0
    u_core.u_queue_state.u_qstate.u_sram MX
}
set south_row {
    u_core.u_desc_store.u_bank2.u_sram MX
    u_core.u_desc_store.u_bank3.u_sram MX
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

# clock tree
# After the tree, only routing detours and coupling remain unseen.
set clock_tree_setup_margin 0.4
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

# detailed route
# A net that the global route led more than this far beyond its pins' box takes that box as its guides, where its pins
# stand in the band and its guides leave it, or where it is a clock net.
set straighten_distance 100.0
set fill_cells [list ${cell_prefix}fill_8 ${cell_prefix}fill_4 ${cell_prefix}fill_2 ${cell_prefix}fill_1]

# ECO
set eco_setup_margin 0.05
# Sign-off also checks hold at tt, where the crossings from clk_ctrl to clk miss by less than at ff.
set eco_hold_margin 0.05
# The last round repairs setup to this margin, and routes the whole block again from its guides (block) or only the
# nets that it changed among the kept wires (changed).
set eco_final_setup_margin 0.3
set eco_final_route block
# The last round: a clock net's loads over this slew at ss get a repeater, and a register's clock pin over this slew at
# ss has its leaf driver upsized (tt 0.157 ns read 0.256 ns at ss on the worst leaf).
set clock_trunk_slew 0.70
set clock_leaf_slew_ss 0.235
set eco_antenna_rounds 3
# Passes of each detailed route in the last round, and attempts, each of which tears up the nets of the markers left;
# the last attempt runs up to the router's full count.
set eco_route_passes 10
set eco_route_attempts 3
set eco_route_last_passes 40
# Nets whose guides reach within this many um of a marker left by an attempt are torn up for the next one.
set eco_tear_margin 2.0

# The fourth round repairs slew and capacitance with these margins (per cent of the
# limit), and antennas on the guides with this ratio margin and number of rounds. A run with margins of 20%, antennas
# at 30% and five rounds and all 39 detoured chains taken out still had 363 markers after 26 passes of its route,
# against none after 31 in the third round, and was stopped (runs/routing.rst); these settings keep the third round's.
set eco_last_slew_margin 0
set eco_last_cap_margin 0
set eco_last_antenna_margin 10
set eco_last_antenna_iterations 3
# A buffer chain between band cells whose nets' pin boxes sum to more than this (um) beyond its ends' box loses its
# buffers: 39 chains reach 300 um, 9 reach 2,000 um.
set eco_last_unwind_excess 2000
# The fourth round's route stops after this many passes and goes on from its wires in a second route, with the routed
# clock nets given guides; two runs stopped with a C++ exception in the router's first guides-tiles pass, the
# sixteenth and the twenty-first (runs/routing.rst).
set eco_last_route_split 13
# Diodes beside the gate pins over the antenna ratio on the third round's wires (1) or none (0). With the 85 diodes the
# route's markers stood at 171 after its last 45 passes, against 59 without them (runs/routing.rst).
set eco_last_antenna_diodes 0
# the second route's last pass
set eco_route_end_passes 64
# The mend stage routes the nets at the route's last markers again for up to this many passes; a clock net whose pins
# span more than this (um) keeps its wire.
set eco_mend_passes 30
set eco_mend_clock_span 100
# The fifth round repairs setup on the fourth round's extraction to this margin, with
# these options, and routes only the nets that it changes. On the fifth round's own result, a second such round's setup
# repair stopped with RSZ-0074 while rebuffering and with a segmentation fault while removing buffers; the first round
# had inserted and removed no buffer (runs/routing.rst, last section).
set eco_fifth_setup_margin 0.1
set eco_fifth_setup_options {}
# The fifth round splits no long net where a load's setup slack on the extraction is below this (ns).
set eco_fifth_split_min_slack 0.2
# The sixth round: on the fifth round's extraction (the twelfth run's), bank 2's dout0 reached bank 0's addr0 0.104 ns late and bank 2's
# own addr0 0.007 ns late, while paths out of bank 0 had 0.343 ns to spare and into bank 3 0.304 ns; the descriptor
# chase is a half-cycle path from one bank's falling clock edge to another's rising one. Each bank's clk0 comes from a
# mouth buffer, a delay buffer and a driver; these changes, timed on that extraction (without the derates, as the clock
# tree check does), leave every path between the banks at +0.039 ns or more, bank 0's clk0 at 3.487 ns (limit 3.5)
# and bank 3's at 3.046 ns (the earliest clock pin was at 3.006 ns): bank 0's delay buffer a clkbuf_1 (later), bank
# 2's delay buffer a clkbuf_1 (its slower rising edge is the capture edge of bank 2's own path) with its mouth buffer
# taken out (earlier), and bank 3's mouth buffer taken out (earlier).
# The latest clock pins (3.538 ns at ss, limit 3.5) are the stamp registers of queues 69, 74 and 78 behind the gate
# leaf buffer clock_tap_10_gates_leaf_1 (clkbuf_8, 12 clock gates); as a clkbuf_16 it left the latest pin at 3.476 ns.
set eco_sixth_clock_bypass {clock_u_core_u_desc_store_u_bank2_u_sram_clk0_mouth
    clock_u_core_u_desc_store_u_bank3_u_sram_clk0_mouth}
set eco_sixth_clock_cells {clock_u_core_u_desc_store_u_bank0_u_sram_clk0_delay_0 clkbuf_1
    clock_u_core_u_desc_store_u_bank2_u_sram_clk0_delay_0 clkbuf_1 clock_tap_10_gates_leaf_1 clkbuf_16}
# Design repair margins (percent), and the setup repair's margin (ns) and options. With margins of 10% the design
# repair changed 139 cells and the round 583 nets, whose route left 19 markers after its mend. The fifth round's setup
# repair on its own result stopped with RSZ-0074 while rebuffering and with a segmentation fault while removing
# buffers, so this round resizes only. In a trial, a clone of place12934 on bank 2's own chase path read better on the
# extraction, where the clone's nets are bare pins, and the path then read -0.160 ns at sign-off (from +0.027 ns).
set eco_sixth_slew_margin 0
set eco_sixth_cap_margin 0
set eco_sixth_setup_margin 0.3
set eco_sixth_setup_options {-skip_buffering -skip_buffer_removal -skip_gate_cloning}
# The SDC's slew limit (ns), the margin (percent) under it at which repair_slew_nets resizes a net's driver or buffers
# its loads, and the buffer's master.
set eco_sixth_slew_limit 0.75
set eco_sixth_slew_nets_margin 5
set eco_sixth_slew_buffer buf_8
# A register whose setup slack after the sixth round's repair is under this (ns), while what it launches has more than
# this (ns), takes a buffer of this master ahead of its clock pin; at most this many endpoints are read. In a trial of
# the round without it, the setup repair read +0.110 ns where sign-off then read -0.045 ns, since the repair times the
# nets that it changes as bare pins.
set eco_sixth_skew_slack 0.35
set eco_sixth_skew_out 0.6
set eco_sixth_skew_limit 10
set eco_sixth_skew_buffer ${cell_prefix}clkbuf_1
# A register whose clock arrives later than this (ns at ss, with the SDC's derates, which put the scheduler's registers
# about 0.2 ns later than the clock tree check reads them) takes no such buffer: in a trial,
# u_core.u_release.out_data[0][19] took one and its clock pin read 3.602 ns against the tree's 3.5 ns limit.
set eco_sixth_skew_arrival 3.42
# Diodes beside the gate pins over the antenna ratio (1) or none (0); a diode set down farther than this from its pin
# (um), or whose net's new guides are longer than its former ones by this ratio and 20 um, is taken out again.
set eco_sixth_diodes 1
set eco_sixth_diode_reach 50
set eco_sixth_diode_detour 1.2
# Diode passes in the sixth round: the first with its repair, each further one for the gate pins that the last route
# left over the ratio. Clock nets whose pins span at most eco_mend_clock_span take diodes too.
set eco_sixth_antenna_passes 2
# The sixth round's route of its changed nets runs this many passes before the mend.
set eco_sixth_route_passes 20
# The seventh round, on the sixth round's extraction (the thirteenth run's), for the clock tree check (3.520 ns
# latest, 0.635 ns skew at ss) and the last slew and antenna misses. Timed on that extraction without the derates, as
# the check reads it, these changes leave the latest clock pin at 3.480 ns and the earliest at 2.938 ns (skew 0.542
# ns): the stamp gates of queues 69, 74 and 78 move from clock_tap_10_gates_leaf_1 (clkbuf_16, 12 gates, 55 um away)
# to clock_tap_10_gates_leaf_2 (clkbuf_8 beside them, which drove one delay buffer), queue 83's gate leaf
# clock_tap_10_gates_leaf_3 becomes a clkbuf_16, and the credit clocks of destinations 5, 13 and 29, the earliest
# (2.885 to 2.898 ns), take a clkdlybuf4s15_1 for their delay buffer (3.003 to 3.060 ns).
set eco_seventh_clock_moves {
    u_age_monitor.g_queue\[74\].u_stamp_gate.u_icg CLK clock_tap_10_gates_leaf_2
    u_age_monitor.g_queue\[69\].u_stamp_gate.u_icg CLK clock_tap_10_gates_leaf_2
    u_age_monitor.g_queue\[78\].u_stamp_gate.u_icg CLK clock_tap_10_gates_leaf_2
}
set eco_seventh_clock_cells {clock_tap_10_gates_leaf_3 clkbuf_16 clock_delay21056 clkdlybuf4s15_1
    clock_u_axi_ctrl_g_dest_13_u_credit_gate_u_icg_delay_3_0 clkdlybuf4s15_1 clock_delay21069 clkdlybuf4s15_1}
# The two slew misses on that extraction: u_core.u_desc_store.read_word[24], driven by _36064_ (o22ai_4, the largest
# of its kind) at 0.786 ns, whose largest load _37043_ (nor2_8) as a nor2_4 leaves 0.698 ns, and _05072_, driven by
# _36098_ (inv_1) at 0.750 ns, 0.439 ns as an inv_2. And net16649's met1 piece at _60963_/B1 (a22oi_1), over the
# antenna ratio at 429 against 400: in the first trial of the round two diodes beside the pin joined the net above met1
# and left it so; as an a22oi_2 the pin's gate area doubles (0.2475 to 0.495 um2).
set eco_seventh_cells {_37043_ nor2_4 _36098_ inv_2 _60963_ a22oi_2}
# Diodes of the seventh round keep their nets' routes as guides, this much wider (um), and are taken out beyond
# this reach (um).
set eco_seventh_guide_margin 1.5
set eco_seventh_diode_reach 50
# A macro output net loaded with more than this (pF) at ss takes a buffer beside its pin; the SRAMs' limit is 0.02756.
set macro_output_cap 0.025
set macro_output_buffer ${cell_prefix}buf_4
# A signal net whose loads see more than this slew (ns) at ss on the extraction, and whose guided way to them is longer
# than this (um), gets a repeater of this master halfway along its guides.
set long_net_slew 0.70
set long_net_length 600
set long_net_repeater ${cell_prefix}buf_12
# The fourth round balances the clock pins into this window (ns at ss, without derates; the clock tree check allows
# insertion up to 3.5 ns and 0.6 ns of skew): a delay buffer ahead of early leaves, in up to three passes, and a copy
# of each tap that drives this many leaf buffers or more, where one of them is late. The SDC derates late delays by
# this factor.
set clock_window_low 2.96
set clock_window_high 3.46
set clock_split_fanout 8
set clock_delay_buffer ${cell_prefix}clkbuf_1
set clock_gate_buffer ${cell_prefix}clkbuf_16
set clock_late_derate 1.05
