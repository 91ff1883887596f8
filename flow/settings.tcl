# Herbarium-DQP layout settings

# Run
set threads 8
set top herbarium_dqp
set flow_sdc constraints/func.sdc

# Cells and macros
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set macro_masters {fakeram_256x64 fakeram7_64x256 fakeram_32x46}
set bank_master fakeram_256x64
set context_master fakeram_32x46
set line_master fakeram7_64x256

# Macro wrappers, found by the instance name of the macro inside them. Bank
# macros name their bank and half; context and line-buffer macros are taken
# in the order of their names, south to north.
set bank_macro {^g_bank\[(\d+)\]\.u_bank\.u_(low|high)\.u_ram$}
set bank_halves {low high}
set context_macro {^u_context\.(g_static\[\d\]\.u_ram|u_dynamic)\.u_ram$}
set line_macro {^u_ring_writer\.u_buffer_(low|high)\.u_ram$}

# Floorplan
# The outline was fixed at RTL freeze (the specification's Floorplan
# section); later changes must fit it. The utilization inside it may not rise
# more than the tolerance above the 56% that sized it.
set core_width 161.730
set core_height 258.660
set core_margin 2.16
set utilization 0.56
set utilization_tolerance 0.005
set macro_grid_x 0.432
set macro_grid_y 2.16
set macro_halo 1.08
set west_strip 20.0
set channel 10.0
set crossbar_band 20.0
set east_margin 4.32
set fence_density 0.5
set mouth_depth 8.0

# Pins by edge, each group on a share of its edge; the first group that
# names a port places it
set pin_sides {
    {bottom 0.44 0.56 {clk lite_clk rst_n lite_rst_n}}
    {left 0.22 0.98 {enq_*}}
    {left 0.02 0.20 {req_*}}
    {right 0.22 0.98 {axi_w*}}
    {right 0.02 0.20 {axi_aw* axi_b* crd_*}}
    {bottom 0.58 0.98 {lite_*}}
    {bottom 0.02 0.42 {test_mode scan_*}}
}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# Routing: signals up to M7 from M2, above the cells' pins and rails on
# M1, and M8 and M9 for supplies alone
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set mesh_layers {M8 M9}
set routing_adjustment 0.25
set route_seed 1

# Power grid: width, pitch, offset and the gap from each VSS strap to the
# VDD strap after it, in um
set rail_width 0.018
set strap_m5 {0.12 2.16 1.5 0.96}
set strap_m6 {0.288 4.32 1.504 1.872}
set strap_m8 {1.6 8.64 3.0 2.72}
set cut_pitch_m7 0.078
set cut_pitch_mesh 0.114

# Each VDD strap on M9 stands 3.6 um east of its VSS strap, so that both
# supplies run over the context macros along the west edge
set strap_m9 {1.6 12.0 1.04 2.0}

# M6 joins the mesh through M7 straps under the M9 straps. A via stack from
# M6 straight to M9 leaves pads on M7 wider than the 0.64 um that the kit
# allows, and pads on M8 within the 1 um that it wants beside the M8 straps.
set strap_m7_width 0.544

# The context macros draw about 3.3 mW each on 68 um2, so their M5 straps
# stand at half the pitch of the other macros'. The macro grids keep a row's
# height clear, so that the core straps reach the rails beside the cut rows.
set strap_m5_context {0.12 1.08 0.42 0.42}
set grid_halo 0.27

# Scan
set scan_chains 16
set scan_balance 0.10
set scan_flop_pairs {DFFHQN SDFH}
set scan_exclude {{*.sync_stages\[0\]*}}
set scan_column 12.0
set lockup_master DLLx1_ASAP7_75t_R
set scan_buffer BUFx4_ASAP7_75t_R
set scan_leaf_buffer BUFx2_ASAP7_75t_R
set scan_enable_fanout 24
set test_ports {scan_en test_mode}

# Placement
set place_density 0.60
set slvt_cap 0.25

# Timing from the clock tree on: setup at the slow corner, hold at both
set repair_corners {SS FF}
set hold_margin 20
set limit_margin 15

# Clock trees of BUFx12, estimated as M5 wire, with a skew bound in ps.
# lite_clk's tree is delayed at its root by a chain of the delay buffer,
# whose delay in ps is first guessed, to meet clk's.
set clock_estimate_layer M5
set clock_buffer BUFx12_ASAP7_75t_L
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_delay_step 25
set clock_max_skew 40

# Macros get a tree of their own from clk's root, delayed there so that
# they lead the registers that drive their inputs by this time (ps) on the
# tree's estimate at the slow corner. Routing moves it by about 15 ps either
# way, and the fast corner sees about 0.6 of it.
set macro_clock_pin clk
set macro_clock_lead 70

# Fill: plain filler cells, which hold no metal but the rails, of every
# threshold, since a gap takes the implant of the cells beside it
set fill_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L
    FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Extraction: the kit's cut resistances in ohms, which its LEF leaves out
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}

# Path groups of the timing report
set selector_cells {u_select.*}
