# Tempest-RDO flow settings

# Design
set design_top tempest_rdo
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(FLOW_BUILD)
set thread_count $::env(THREADS)

# Libraries at the slow corner
# The cell libraries set the units (ps, fF), so they are read ahead of the memories' (ns, pF).
set liberty_dir $platform_dir/lib/NLDM
set cell_vts {LVT RVT}
set cell_libs {}
foreach vt $cell_vts {
  lappend cell_libs {*}[lsort [glob $liberty_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_SS_nldm_*.lib*]]
}
# The clock tree's cells are SLVT, read from the floorplan on and barred from every other use
set clock_vt SLVT
set clock_libs [lsort [glob $liberty_dir/asap7sc7p5t_{INVBUF,SEQ}_${clock_vt}_SS_nldm_*.lib*]]
set memory_masters {fakeram_256x128 fakeram7_128x64}
set memory_libs [lmap master $memory_masters { file join $liberty_dir $master.lib }]

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt $cell_vts {
  file join $platform_dir lef asap7sc7p5t_28_[string index $vt 0]_1x_220121a.lef
}]
set clock_lefs [list [file join $platform_dir lef asap7sc7p5t_28_SL_1x_220121a.lef]]
set memory_lefs [lmap master $memory_masters { file join $platform_dir lef $master.lef }]
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# Constraints
set func_sdc constraints/func.sdc

# Synthesis
# Bar the kit's weakest drives, as its own flow does for routing, the scan cells
# that the swap puts in later, and every cell without a scan twin (DFFHQx4,
# DFFLQx4, latches). The asynchronous flop stays for the reset synchronizers.
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL*}

# Floorplan
set site asap7sc7p5t
set core_utilization 0.52
set core_aspect 1.5
# Outline frozen at RTL freeze: the core that 52 % gives at 3:2 for the synthesized netlist of that RTL
set frozen_core {290.736 193.860}
set core_margin 2.16
# Die amended for release 1.1. Its height is a multiple of the common track pitch of M4 to M7, so that instances
# abutted at the die height keep their west and east pins on the chip's tracks. The north margin is 36 nm narrower.
set frozen_die {295.056 198.144}
set side_pin_pitch 0.192
set row_pitch 0.27
set site_pitch 0.054
# Macro y on a multiple of both the row and the M4 pitch keeps memory pins on tracks
set macro_grid 2.16
set macro_core_distance 10.0
set macro_channel 20.0
set macro_halo 2.0
set macro_back_blockage 6.0
set memory_top_band 20.0
set memory_top_density 45
set memory_channel_density 40
set north_gap_density 55
set node_memory_gap 12.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Memories, west to east; each pair faces its pin edges across the channel
set memory_pairs {
  {u_orig0 u_orig1}
  {u_recon0 u_recon1}
  {u_recon2 u_recon3}
}
set node_memory u_nodes

# Pins
set west_pins {orig_* merge_*}
set east_pins {pred_* recon_* decision_*}
set link_in_pins {above_in_*}
set link_out_pins {above_out_*}
set corner_pins {clk pclk rst_n presetn apb_*}
set scan_pins {scan_en scan_in* scan_out*}
set west_layers {M4}
set east_layers {M4 M6}
set link_layers {M5 M7}
# The stacked column leaves no channel between instances, so the corner group stands on the west edge.
# It alternates M6 and M4 with clk first on M6, the spine's own layer, so that the root net leaves the pin
# without a via stack and same-layer neighbours stand two pin pitches apart.
set corner_layers {M6 M4}
set pin_spacing 0.192
set corner_pins_start 4.0
set corner_gap 2.0
set link_pins_width 40.0

# Power grid
set power_net VDD
set ground_net VSS
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
# M7 straps join M6 to the supply mesh where they cross. With M8 tied straight to M6, the three M8 straps
# that lie on an M6 strap (near y 64, 140 and 189 um) got a via row along their whole length, which closed M7
# across the die there and pushed the vertical routes over the memories' top edge down to M3 and M5.
set m7_width 0.288
set m7_spacing 0.096
set m7_pitch 10.8
# M8 and M9 carry no signals, so each rail has a 1.6 um strap every 10 um on both. With one strap a rail every
# 50 um, the cells between two M8 straps of a rail were fed over up to 37 um of the narrow M7 straps, and the
# drop reached 8.1 % on VDD and 16.4 % on VSS (record of run R1). The offset keeps every bump site on its rail.
set supply_width 1.6
set supply_pitch 10.0
set supply_offset 2.5
# Cut pitches that keep the upper vias apart (V6 and V7 spacing, and the M8 to M9 array)
set m6_m8_cut_pitch {0.078 0.078}
set m8_m9_cut_pitch {0.114 0.114}
set supply_layer_rc {M8 8.4e-3 M9 8.9e-3}

# Routing layers
# Signal wires start on M2 and reach the cells' M1 pins by vias. An M1 wire that runs onto a pin widens
# the pin's M1 over a V0 cut inside the cell, which the kit's deck flags (V0.M1.AUX.3).
set signal_layers M2-M7
set clock_layers M4-M7
set max_routing_layer M7

# Placement
# Repair may resize the scan cells, but adds no cell without a scan twin
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL* *_ASAP7_75t_SL}
set place_density 0.62
set place_max_fanout 24
set setup_margin 0.0
# The repair on global routes keeps 10 ps, because in trial L12d the reference builder's worst path left it 8 ps
# short and the routed repair, which only sizes cells, ended it at -1.2 ps behind 59 ps of clock skew
set route_global_setup_margin 10.0
set place_max_utilization 0.70

# Scan
set scan_chains 8
set scan_twins {DFFHQN SDFH DFFLQN SDFL}
set scan_exclude_masters {DFFASRHQN*}
set lockup_latch DLLx1_ASAP7_75t_L
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_tail_clock pclk
set scan_tail_chain 0
set scan_band 12.0

# Trial clock tree
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# The router gives every clock net M6 and M7, so the tree's wires are estimated there
set cts_wire_layers {M6 M7}
set cts_insertion_limit 300.0
set cts_skew_limit 80.0

# Picture
set picture_width 1200

# Libraries at the fast corner, for hold from the clock tree on
# Named after the slow libraries, because a glob would also take the kit's second fast RVT SIMPLE file
set fast_cell_libs [lmap lib $cell_libs { string map {_SS_ _FF_} $lib }]
set fast_clock_libs [lmap lib $clock_libs { string map {_SS_ _FF_} $lib }]

# Clock tree
# The trunk and the tree above the leaves route on M6 and M7. Every cell of the tree is swapped to SLVT once
# the tree builder has balanced it in LVT, because the builder takes no cell that the placement bars.
set spine_layers M6-M7
set spine_inverter CKINVDCx20_ASAP7_75t_SL
set spine_buffer BUFx24_ASAP7_75t_SL
set spine_gate ICGx8DC_ASAP7_75t_SL
set spine_branch_buffer BUFx16f_ASAP7_75t_SL
# Trunk wires at widths that the layers' width tables hold, so that the router draws them wide
set spine_wire_widths {M4 0.12 M5 0.12 M6 0.16 M7 0.16}
set spine_wire_spacings {M4 0.072 M5 0.072 M6 0.072 M7 0.072}
set spine_branch_size 200
set spine_columns 6
set spine_rows 2
set spine_repeat_distance 170.0
set cts_max_slew 50.0
set cts_insertion_budget 350.0
# Insertion budget by segment, derived in the specification (Clocking)
set spine_trunk_budget 170.0
set spine_leaf_budget 150.0
set spine_memory_budget 320.0
# Top-level flat timing reads hold inside a block up to 6 ps worse than the block alone does
set hold_margin 6.0
# The routed repair keeps more, because sign-off's extraction read hold 7 ps worse than the flow's at an input port (run F2)
set eco_hold_margin 12.0
# and more again at the data ports and the memory inputs: sign-off's fast corner read a merge input's hold 17 ps
# worse than this stage's final timing, which itself came out 18 ps under the repair's figure (trial L5)
set eco_port_hold_margin 40.0
# The same repair keeps 20 ps of setup at every port, the most by which sign-off read a port path's setup at SS
# worse than this stage (run W6)
set eco_port_setup_margin 20.0
set port_buffer_cell BUFx4_ASAP7_75t_R

# Routing
# The kit's own global-route reduction on the layers that reach cell pins, less on M4, M5 and M7, and none on M6.
# M4 carries no cell pins, only the memories' pins at their edges. North of the memory row the reference
# builder's adders fill M2 and M6, so their horizontal buses lean on M4. M6 is the only horizontal layer over
# a memory and the only one left in the gcells at a memory's edge, where a reserve of 10 % cuts 9 tracks to 8.
# M6 reaches no cell pin anywhere, and the router already counts its supply straps as blockages.
# M4 keeps back 5 % and M5 15 %, because the reference builder's windows north of the memory row and along
# its top edge fill the layers that reach cell pins, and neither layer reaches one.
set route_layer_adjustments {M1-M3 0.25 M4 0.05 M5 0.15 M6 0.0 M7 0.10}
set min_routing_layer M2
# Global routing may end with a few isolated gcell edges one track into the layers' reserve, which still has free
# tracks there, and detailed routing then judges them. Every trial of the combined sequencing left one to three
# such edges (trials L8 to L10), at the memory row's north mouth, which the outline of 1.1 leaves where it was.
# Five allows that spread and a little more, and is set before the first layout of 1.1; dozens, as in L9b and
# L10a, stop the stage.
set route_overflow_limit 5
# Fill cells of both threshold voltages, because the filler step fills beside a cell with fill of its own voltage
set fill_cells {}
foreach vt [concat $cell_vts $clock_vt] {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_[string map {VT {}} $vt]
  }
}
set rcx_rules $platform_dir/rcx_patterns.rules
