set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# TECHNOLOGY, CELLS AND MACROS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(TILE_VIEWS)/fjc_tile.lef

# TIMING LIBRARIES
# The tile's view is that of the same corner. The table macro has a typical
# view only, and comes last because it is in other units.
foreach vt {LVT RVT SLVT} {
  foreach group {SIMPLE AO OA INVBUF} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $::env(TILE_VIEWS)/fjc_tile_[string tolower $corner].lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# CELLS FOR REPAIR
# As in synthesis, the smallest drives stay out. Plain flops are gone after the scan swap.
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFF*_ASAP7_75t_* ICG*_ASAP7_75t_*}

# WIRE PARASITICS
source $platform/setRC.tcl
