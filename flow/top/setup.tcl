set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# A stage that repairs hold sets corners to {SS FF} before it sources this file, so that
# both are timed in one session. The others load one corner.
if {![info exists corners]} {
  set corners [list $corner]
}
if {[llength $corners] > 1} {
  define_corners {*}[string tolower $corners]
}

# TECHNOLOGY, CELLS AND MACROS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(TILE_VIEWS)/fjc_tile.lef

# TIMING LIBRARIES
# Each group is read from one named release. The kit has a second release of the fast RVT
# SIMPLE library, which a pattern would read over the first. The tile's view is that of the
# same corner. The table macro has a typical view only, which every corner reads, and it
# comes last because it is in other units.
set releases {SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz INVBUF 220122.lib.gz SEQ 220123.lib}

# With both corners in one session the cells link to the slow library, and the timer drops the
# fast RVT XOR2 and XNOR2 arcs that have no slow twin, which reads hold at FF up to 12 ps late.
# The 1.6 GHz grade's stages name a folder of copies (FOLDED_LIBS) in which those arcs are folded
# into their conditional siblings, the smaller value for hold and the larger for setup.
set folded [expr {[info exists ::env(FOLDED_LIBS)] && [llength $corners] > 1}]
foreach lib_corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner [string tolower $lib_corner]] : {}}]
  foreach vt {LVT RVT SLVT} {
    dict for {group release} $releases {
      if {$folded && "$group $vt $lib_corner" eq "SIMPLE RVT FF"} {
        read_liberty {*}$scope -min $::env(FOLDED_LIBS)/asap7sc7p5t_SIMPLE_RVT_FF_min.lib
        read_liberty {*}$scope -max $::env(FOLDED_LIBS)/asap7sc7p5t_SIMPLE_RVT_FF_max.lib
        continue
      }
      read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_$release
    }
  }
  read_liberty {*}$scope $::env(TILE_VIEWS)/fjc_tile_[string tolower $lib_corner].lib
  read_liberty {*}$scope $platform/lib/NLDM/fakeregfile_128x64.lib
}

# CELLS FOR REPAIR
# As in synthesis, the smallest drives stay out. Plain flops are gone after the scan swap.
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFF*_ASAP7_75t_* ICG*_ASAP7_75t_*}

# WIRE PARASITICS
source $platform/setRC.tcl
