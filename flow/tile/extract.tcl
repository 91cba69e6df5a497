set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set name [expr {[info exists ::env(EXTRACT_NAME)] ? $::env(EXTRACT_NAME) : "final"}]
read_def $results/$name.def

# CUT RESISTANCE
# The technology LEF gives the cuts no resistance, so each takes the platform's value in ohms.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# EXTRACTION
# The kit has one set of rules, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$name.spef
