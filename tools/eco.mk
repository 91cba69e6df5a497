# RELEASE 1.1 ECO OF THE TOP
# The ECO starts from the routed top of release 1.0 as make rebuilds it, and its results
# stand in build/fjc_top_eco beside those of the top. Its RTL is the patched copy under
# build/eco (see the Makefile), which is synthesized again only for the equivalence checks.
# Extraction, views, stream and picture are the top's rules.
ECO_TOP := fjc_top_eco
eco_top_rtl = $(filter-out %/models/%,$(call design_files,$(ECO_TOP)))

# SYNTHESIS OF THE PATCHED RTL
build/fjc_top_eco/1_synth.key: build/eco/applied $(top_tile_done) FORCE
	$(call refresh_key,$@,tools/synth_top.tcl $(call layout_sdc,fjc_top) $(top_tile_views) $(eco_top_rtl))

build/fjc_top_eco/1_synth.v: build/fjc_top_eco/1_synth.key
	@mkdir -p $(@D)/logs
	@echo "synthesis of the patched RTL of fjc_top"
	@rm -rf $(@D)/1_synth_stages
	@$(SYNTH) tools/synth_top.tcl $(@D) $(call layout_sdc,fjc_top) $(TILE_VIEWS)/fjc_tile_ss.lib $(eco_top_rtl) \
	  > $(@D)/logs/1_synth.log 2>&1 || { tail -20 $(@D)/logs/1_synth.log; exit 1; }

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
