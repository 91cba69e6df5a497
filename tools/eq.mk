# EQUIVALENCE
# eqcheck proves a level's netlist equal to its RTL. The reference is the RTL as gatesyn
# writes it for the checker. eqcheck refuses paths through a link and inputs in its own
# folder, so each check runs in the real folder of build/<level>/eq_<stage>, with its
# inputs in in/ below it.
EQ_CHECK := eqcheck
EQ_WALL_S := 3600
EQ_THREADS := 4
eq_comma := ,
eq_empty :=
eq_space := $(eq_empty) $(eq_empty)

eq_nldm := $(FLOW_HOME)/platforms/asap7/lib/NLDM
eq_libs := $(foreach vt,LVT RVT SLVT,\
  $(foreach group,SIMPLE AO OA INVBUF,$(wildcard $(eq_nldm)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
  $(eq_nldm)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# The tile's RTL is read at the top, but the tile and the table macros are compared at their pins.
eq_rtl_fjc_tile = $(call design_files,fjc_tile)
eq_libs_fjc_tile := $(eq_libs)
eq_boxes_fjc_tile :=
eq_clocks_fjc_tile := 'clk'
eq_rtl_fjc_top = $(top_rtl)
eq_libs_fjc_top := $(eq_libs) $(eq_nldm)/fakeregfile_128x64.lib
eq_boxes_fjc_top := --blackbox fjc_tile
eq_clocks_fjc_top := 'clk', 'pclk'

# The ECO of the top is compared with its patched RTL, as the top is with its own.
eq_rtl_fjc_top_eco = $(eco_top_rtl)
eq_libs_fjc_top_eco := $(eq_libs_fjc_top)
eq_boxes_fjc_top_eco := $(eq_boxes_fjc_top)
eq_clocks_fjc_top_eco := $(eq_clocks_fjc_top)

# Job lines that only some checks need. With two clocks the pulse guard is off, so
# crossings and glitches are left to the crossing check. A stitched netlist is compared
# in functional mode: scan_en is held low and the chain outputs leave both designs.
eq_two_clocks = $(if $(findstring pclk,$(eq_clocks_$(1))),echo "control_rule: off";)
eq_scan_job = $(if $(2),echo "constants: {scan_en: 0}";)
eq_scan_ref = $(if $(2),--remove-port scan_out)
eq_strip_scan_out = perl -0pe 's/\bscan_out\s*$(eq_comma)\s*//; s/$(eq_comma)\s*scan_out\s*\)/)/; \
  s/\boutput\s+(\[\d+:\d+\]\s*)?scan_out\s*;/wire $$1scan_out;/'

# $(1) level, $(2) stage, $(3) netlist, $(4) hints folder, $(5) non-empty once chains are stitched
define run_eq
@rm -rf $(@D) && mkdir -p $(@D)/in
@echo "equivalence of $(1) $(2)"
@gatesyn ref --top $(call base_level,$(1)) --threads $(EQ_THREADS) $(foreach lib,$(eq_libs_$(1)),--lib $(lib)) \
  $(eq_boxes_$(1)) $(call eq_scan_ref,$(1),$(5)) --findings $(@D)/in/findings.txt \
  -o $(@D)/in/ref.v $(eq_rtl_$(1)) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }
@$(if $(5),$(eq_strip_scan_out),cat) $(3) > $(@D)/in/net.v
@cp -r $(4) $(@D)/in/hints
@{ echo "input_paths:"; \
   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
   echo "verilog_design1_top: '$(call base_level,$(1))'"; \
   echo "verilog_design2_top: '$(call base_level,$(1))'"; \
   echo "liberty_files: [$(subst $(eq_space),$(eq_comma)$(eq_space),$(strip $(foreach lib,$(eq_libs_$(1)),'$(lib)')))]"; \
   echo "mode: replace"; \
   echo "golden_x: free"; \
   echo "coarse_cells: true"; \
   echo "clock: [$(eq_clocks_$(1))]"; \
   $(call eq_two_clocks,$(1)) \
   $(call eq_scan_job,$(1),$(5)) \
   echo "hints: ['in/hints']"; \
   echo "threads: $(EQ_THREADS)"; \
   echo "budget_wall_s: $(EQ_WALL_S)"; \
   echo "report_json: 'report.json'"; } > $(@D)/job.yaml
@cd -P $(@D) && $(EQ_CHECK) --config job.yaml > eq.log 2>&1; \
  status=$$?; grep 'Verdict' eq.log | tail -1; \
  if [ $$status -ne 0 ]; then echo "equivalence of $(1) $(2) failed with exit $$status"; tail -20 eq.log; exit 1; fi
@touch $@
endef

# NETLISTS OF THE LAYOUT
# Tap and fill cells have no function and stay out.
define write_layout_netlist
@printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL* FILLER* DECAP*} %s\n' $(1) $(2) > $(2).tcl
@$(LAYOUT) $(2).tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

build/%/5_place.v: build/%/5_place.odb
	$(call write_layout_netlist,$<,$@)

# CHECKS
build/%/eq_synth/pass: build/%/1_synth.v
	$(call run_eq,$*,synth,$<,build/$*/1_synth_stages,)

build/%/eq_place/pass: build/%/5_place.v
	$(call run_eq,$*,place,$<,build/$*/1_synth_stages,scan)

build/%/eq_final/pass: build/%/final.v
	$(call run_eq,$*,final,$<,build/$*/1_synth_stages,scan)

.NOTINTERMEDIATE: build/%/5_place.v build/%/eq_synth/pass build/%/eq_place/pass build/%/eq_final/pass
%-eq-synth: build/%/eq_synth/pass ;
%-eq-place: build/%/eq_place/pass ;
%-eq-final: build/%/eq_final/pass ;
