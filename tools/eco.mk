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

# SATURATION FLAG TIMING
# The worst setup at SS and hold at FF into the saturation flag register, in release 1.0's top
# and in the ECO, one corner a session (scripts/sat_flag_timing.tcl). The ECO's run record
# quotes these figures.
SAT_FLAG_TIMING := build/sat_flag_timing

# $(1) level
define sat_flag_rules
$(foreach corner,ss ff,$(SAT_FLAG_TIMING)/$(1)_$(corner).txt): $(SAT_FLAG_TIMING)/$(1)_%.txt: scripts/sat_flag_timing.tcl \
  constraints/fjc_top_func.sdc build/$(1)/final.odb build/$(1)/final.spef $(top_tile_views)
	@mkdir -p $$(@D) && rm -f $$@
	@echo "saturation flag timing of $(1), $$*"
	@RESULTS_DIR=build/$(1) CORNER=$$(call uppercase,$$*) OUT=$$(@D) \
	  $$(LAYOUT) scripts/sat_flag_timing.tcl > $$(@D)/$(1)_$$*.log 2>&1 \
	  || { grep -E '^(FAILED|SAT FLAG)' $$(@D)/$(1)_$$*.log; tail -5 $$(@D)/$(1)_$$*.log; exit 1; }
	@grep '^FIGURE' $$@
endef
$(foreach level,fjc_top $(ECO_TOP),$(eval $(call sat_flag_rules,$(level))))

sat-flag-timing: $(foreach level,fjc_top $(ECO_TOP),$(SAT_FLAG_TIMING)/$(level)_ss.txt $(SAT_FLAG_TIMING)/$(level)_ff.txt)
.PHONY: sat-flag-timing
