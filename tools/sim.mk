# NETLIST SIMULATION
# tools/simulate runs Poppy in four states on a file list. The scan shift simulation goes
# through every chain of a level's final netlist. The reset check runs the top on its RTL
# and on the final netlists, with every free input unknown.
SIM_SEED := 1

scan_sim_sources := scripts/scan_shift_sim scripts/cell_models.py tools/simulate $(wildcard sim/cells/*.v)
reset_x_bench := tests/reset/fjc_reset_x_tb.sv
reset_x_sources := $(reset_x_bench) scripts/cell_models.py tools/simulate $(wildcard sim/cells/*.v)

# $(1) level, $(2) options for the top
define run_scan_sim
@rm -rf $(@D) && mkdir -p $(@D)
@echo "scan shift simulation of $(1)"
@$(PYTHON) scripts/scan_shift_sim --level $(call base_level,$(1)) --netlist build/$(1)/final.v --chains build/$(1)/scan_chains.tsv \
  $(2) --work $(@D) --seed $(SIM_SEED) > $(@D)/summary.txt 2>&1 || { cat $(@D)/summary.txt; exit 1; }
@touch $@
endef

define run_reset_x
@echo "four-state reset check, $(1)"
@tools/simulate $(@D)/files.f fjc_reset_x_tb $(SIM_SEED) > $(@D)/simulation.log 2>&1 \
  || { grep -v warning $(@D)/simulation.log | tail -20; exit 1; }
@grep -q '^RESET X PASS' $(@D)/simulation.log || { tail -20 $(@D)/simulation.log; exit 1; }
@touch $@
endef

# SCAN SHIFT
build/fjc_tile/scan_shift/pass: build/fjc_tile/final.v $(scan_sim_sources)
	$(call run_scan_sim,fjc_tile,)

build/fjc_top/scan_shift/pass: build/fjc_top/final.v build/fjc_tile/final.v $(scan_sim_sources)
	$(call run_scan_sim,fjc_top,--tile-netlist build/fjc_tile/final.v --tile-chains build/fjc_tile/scan_chains.tsv)

build/fjc_top_eco/scan_shift/pass: build/fjc_top_eco/final.v build/fjc_tile/final.v $(scan_sim_sources)
	$(call run_scan_sim,fjc_top_eco,--tile-netlist build/fjc_tile/final.v --tile-chains build/fjc_tile/scan_chains.tsv)

# RESET CHECK
# The top of release 1.0, its ECO and the long-table derivative alike, each on its own RTL, package
# and final netlist.
define reset_x_rules
build/$(1)/reset_x_rtl/pass: $$(call design_files,$(1)) rtl/models/fakeregfile_128x64.v $$(reset_x_sources)
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@$$(PYTHON) scripts/cell_models.py $$(@D)/cells > $$(@D)/files.f
	@printf '%s\n' $$(call design_files,$(1)) rtl/models/fakeregfile_128x64.v $$(reset_x_bench) >> $$(@D)/files.f
	$$(call run_reset_x,RTL of $(1))

build/$(1)/reset_x_final/pass: build/$(1)/final.v build/fjc_tile/final.v $$(call design_files,$(1)) $$(reset_x_sources)
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@$$(PYTHON) scripts/cell_models.py $$(@D)/cells > $$(@D)/files.f
	@printf '%s\n' $$(filter %/fjc_pkg.sv,$$(call design_files,$(1))) rtl/models/fakeregfile_128x64.v build/fjc_tile/final.v build/$(1)/final.v \
	  $$(reset_x_bench) >> $$(@D)/files.f
	$$(call run_reset_x,final netlist of $(1))

.NOTINTERMEDIATE: build/$(1)/reset_x_rtl/pass build/$(1)/reset_x_final/pass
endef
$(foreach level,fjc_top fjc_top_eco,$(eval $(call reset_x_rules,$(level))))

.NOTINTERMEDIATE: build/%/scan_shift/pass
.PHONY: fjc_tile-scan-sim fjc_top-scan-sim fjc_top_eco-scan-sim reset-x-rtl reset-x-final reset-x-rtl-eco reset-x-final-eco
fjc_tile-scan-sim: build/fjc_tile/scan_shift/pass
fjc_top-scan-sim: build/fjc_top/scan_shift/pass
fjc_top_eco-scan-sim: build/fjc_top_eco/scan_shift/pass
reset-x-rtl: build/fjc_top/reset_x_rtl/pass
reset-x-final: build/fjc_top/reset_x_final/pass
reset-x-rtl-eco: build/fjc_top_eco/reset_x_rtl/pass
reset-x-final-eco: build/fjc_top_eco/reset_x_final/pass
