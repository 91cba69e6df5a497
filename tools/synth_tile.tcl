lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]

set_thread_count 4

# LIBRARIES
# Slow corner only. LVT is read first and gives the units; RVT and SLVT follow.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach group {SIMPLE AO OA INVBUF} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# CELLS
# The smallest drives are barred for routability, as in the kit's own flow. DFFHQx4 and DFFLQx4
# have no scan twin, so every flop is a DFFHQN that the layout can swap for an SDFH. Clock gates
# come only from the source, since no gating is inferred.
set_dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
  SDF*_ASAP7_75t_*
}

# SOURCES
read_rtl -top fjc_tile -unit_per_file {*}$rtl_files
set_reset_inputs rst_n

# REGISTERS
# Every register of the source keeps its name, value and polarity, so that the equivalence
# and register checks can pair them, and scan sees each one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# BUILD
synthesize -stages $out_dir/1_synth_stages

# RESULTS
report_results
report_results > $out_dir/1_synth.txt
report_estimate -path_count 4 > $out_dir/1_synth_estimate.txt
report_cell_usage > $out_dir/1_synth_cells.txt
write_register_record $out_dir/1_synth_registers.tsv
write_netlist $out_dir/1_synth.v
