# BLOCK TOP OF THE LATER RELEASES
# The level keeps its release 1.1 name. Release 1.1 was an ECO in metal on the routed top of
# release 1.0 (flow/top/eco.tcl, run by this file's rules up to commit b298917). The block top is
# now laid out from synthesis of the patched RTL under build/eco (see the Makefile), against
# release 1.0's tile views, by the top's own stage scripts with release 1.0's settings. Results
# stand in build/fjc_top_eco. Extraction, views, stream and picture are the top's rules.
ECO_TOP := fjc_top_eco
eco_top_rtl = $(filter-out %/models/%,$(call design_files,$(ECO_TOP)))

# SYNTHESIS AND LAYOUT
$(eval $(call top_synthesis,$(ECO_TOP),$(eco_top_rtl),build/eco/applied))
$(eval $(call top_layout_keys,$(ECO_TOP),$(top_tile_views),$(top_tile_done)))

.NOTINTERMEDIATE: build/fjc_top_eco/1_synth.key build/fjc_top_eco/1_synth.v

# EQUIVALENCE
# The block top's netlist is proved against the patched RTL, with the hints of its synthesis.
build/fjc_top_eco/eq_final/pass: build/fjc_top_eco/1_synth.v build/eco/applied

# SIMULATION
# The patched RTL exists once the patches are applied.
$(call design_files,$(ECO_TOP)): build/eco/applied ;
