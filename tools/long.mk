# LONG-TABLE DERIVATIVE
# The derivative's top (fjc_top_long) is laid out from synthesis of the patched RTL under
# build/long, against release 1.0's tile views, by the top's own stage scripts with the settings
# that the Makefile gives it. Results stand in build/fjc_top_long.
LONG_TOP := fjc_top_long
long_top_rtl = $(filter-out %/models/%,$(call design_files,$(LONG_TOP)))

# SYNTHESIS AND LAYOUT
$(eval $(call top_synthesis,$(LONG_TOP),$(long_top_rtl),build/long/applied))
$(eval $(call top_layout_keys,$(LONG_TOP),$(top_tile_views),$(top_tile_done)))

.NOTINTERMEDIATE: build/$(LONG_TOP)/1_synth.key build/$(LONG_TOP)/1_synth.v

# LAYOUT TIMING
# Each corner in a session of its own, and the two reports joined.
build/$(LONG_TOP)/final_timing.txt: build/$(LONG_TOP)/final.odb build/$(LONG_TOP)/final.spef flow/top/timing.tcl $(top_tile_views)
	$(call run_layout,$(LONG_TOP),timing,final_timing_ss,SS)
	$(call run_layout,$(LONG_TOP),timing,final_timing_ff,FF)
	@cat $(@D)/final_timing_ss.txt > $@
	@grep -v '^cells ' $(@D)/final_timing_ff.txt >> $@

# EQUIVALENCE
# The derivative's netlist is proved against its patched RTL, with the hints of its synthesis.
eq_rtl_$(LONG_TOP) = $(long_top_rtl)
eq_libs_$(LONG_TOP) := $(eq_libs_fjc_top)
eq_boxes_$(LONG_TOP) := $(eq_boxes_fjc_top)
eq_clocks_$(LONG_TOP) := $(eq_clocks_fjc_top)

# SIMULATION
$(call design_files,$(LONG_TOP)): build/long/applied ;

build/$(LONG_TOP)/scan_shift/pass: build/$(LONG_TOP)/final.v build/fjc_tile/final.v $(scan_sim_sources)
	$(call run_scan_sim,$(LONG_TOP),--tile-netlist build/fjc_tile/final.v --tile-chains build/fjc_tile/scan_chains.tsv)

$(eval $(call reset_x_rules,$(LONG_TOP)))

.PHONY: fjc_top_long-scan-sim reset-x-rtl-long reset-x-final-long
fjc_top_long-scan-sim: build/$(LONG_TOP)/scan_shift/pass
reset-x-rtl-long: build/$(LONG_TOP)/reset_x_rtl/pass
reset-x-final-long: build/$(LONG_TOP)/reset_x_final/pass
