set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $results/final.def

# One pixel for every 50 nm shows the cell rows and the pin edges.
save_image -resolution 0.05 $results/final.png
