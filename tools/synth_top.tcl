lassign $argv out_dir sdc_file tile_lib
set rtl_files [lrange $argv 3 end]

set_thread_count 4

# LIBRARIES
# Slow corner only. LVT is read first, so it gives the units and the flops; RVT and SLVT follow.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach group {SIMPLE AO OA INVBUF} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# The tile's own timing view, and the table macro's view last, since it is in other units.
read_liberty $tile_lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef

# CELLS
# As in the tile, but the reset synchronizers keep their asynchronous flops, which are not scanned.
set_dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
  SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*
}

# SOURCES
# The tile's source is read too, but its Liberty cell stands in for it.
read_rtl -top fjc_top -unit_per_file {*}$rtl_files
set_reset_inputs {rst_n presetn}

# REGISTERS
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
