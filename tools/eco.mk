# RELEASE 1.1 ECO OF THE TOP
# The ECO starts from the routed top of release 1.0 as make rebuilds it, and its results
# stand in build/fjc_top_eco beside those of the top. Its RTL is the patched copy under
# build/eco (see the Makefile), which is synthesized again only for the equivalence checks.
# Extraction, views, stream and picture are the top's rules.
ECO_TOP := fjc_top_eco
eco_top_rtl = $(filter-out %/models/%,$(call design_files,$(ECO_TOP)))

# SYNTHESIS OF THE PATCHED RTL
$(eval $(call top_synthesis,$(ECO_TOP),$(eco_top_rtl),build/eco/applied))

# ECO STAGE
# The stage's key holds the start database's hash, so a rebuilt release 1.0 top redoes it,
# and the start must match the release 1.0 hand-off (see the Makefile). The chains are those
# of the start, since the ECO keeps every register in its place.
build/fjc_top_eco/9_final.key: build/fjc_top/release-1.0.pass FORCE
	$(call refresh_key,$@,build/fjc_top/final.odb flow/top/setup.tcl flow/top/eco.tcl $(call layout_sdc,fjc_top) $(top_tile_views))

build/fjc_top_eco/9_final.done: export ECO_START := build/fjc_top/final.odb
build/fjc_top_eco/9_final.done: build/fjc_top_eco/9_final.key
	$(call run_layout,$(ECO_TOP),eco,9_eco)
	@cp build/fjc_top/scan_chains.tsv $(@D)/scan_chains.tsv
	@touch $@

.NOTINTERMEDIATE: build/fjc_top_eco/1_synth.key build/fjc_top_eco/1_synth.v build/fjc_top_eco/9_final.key

# EQUIVALENCE
# The ECO's netlist is proved against the patched RTL, with the hints of its synthesis.
build/fjc_top_eco/eq_final/pass: build/fjc_top_eco/1_synth.v build/eco/applied

# SIMULATION
# The patched RTL exists once the patches are applied.
$(call design_files,$(ECO_TOP)): build/eco/applied ;
