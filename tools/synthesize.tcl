# Herbarium-DQP synthesis with gatesyn

lassign $argv top queues out_dir sdc period threads
set rtl_files [lrange $argv 6 end]
file mkdir $out_dir
set_thread_count $threads

# Slow corner cells, LVT ahead of RVT
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
    read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}

# Macros last
foreach macro {fakeram_256x64 fakeram7_64x256 fakeram_32x46} {
    read_liberty $lib_dir/$macro.lib
}

# Keep out cells that scan insertion can't swap or the router can't reach.
# DFFHQx4 has no scan twin, and the scan flops come in after the floorplan.
# Clock gates are placed by the RTL alone. The full adder's sum depends on
# its own carry output, an arc between two outputs that the timing model
# writer does not follow, so a port path through it comes out short.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* FAx1_ASAP7*}
set_clock_gating -off

# Keep every register as the RTL names it
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n lite_rst_n}

# Keep the macro wrappers apart, each with the ports of its text, so that
# layout can fence them by name and no logic is shared between them
set_keep_hierarchy -in_place {dqp_sram_256x64 dqp_sram_64x256 dqp_sram_32x46}

# Aim at the clock period with the trade-off's figures: a given clock that
# looks out of reach relaxes the whole design, where this build reaches it
set_free_period -least $period

read_rtl -top $top -parameter QUEUES=$queues $rtl_files
link_design $top

# Keep the clock gates that the RTL places, enabled or not
set_dont_touch [get_cells -hierarchical *.u_icg]

read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, as
# sign-off reads them, so no tree latency may be charged to the ports here.
# Unset, it makes every output path look out of reach, and then the whole
# clock is relaxed.
set_clock_latency 0 [all_clocks]

synthesize -tradeoff 3 -stages $out_dir/stages

report_results
report_results > $out_dir/summary.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_estimate -path_count 20 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist -flat -paths $out_dir/synth.v
