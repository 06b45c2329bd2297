FLE_SYNTH_EXE ?= gatesyn
FLE_PNR_EXE ?= /usr/local/bin/laypnr
FLE_EQUIV_EXE ?= eqcheck

FLE_ASAP7 = $(FLOW_HOME)/platforms/asap7
FLE_SYNTH_LIBS = $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(FLE_ASAP7)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
FLE_SYNTH_LEFS = $(FLE_ASAP7)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,L R SL,$(FLE_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
FLE_SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

# $(call fle_synthesize,top,netlist,constraints,reports,black boxes,sources,macro libraries,macro lefs)
define fle_synthesize
SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_SDC='$(3)' SYNTH_REPORTS='$(4)' \
SYNTH_BLACKBOXES='$(5)' SYNTH_RTL='$(6)' SYNTH_MACRO_LIBS='$(7)' \
SYNTH_LIBS='$(FLE_SYNTH_LIBS)' SYNTH_LEFS='$(FLE_SYNTH_LEFS) $(8)' \
SYNTH_DONT_USE='$(FLE_SYNTH_DONT_USE)' SYNTH_THREADS='$(FLE_CORES)' \
$(FLE_SYNTH_EXE) $(FLE_ROOT)/tools/synth.tcl > $(4)/synth.log 2>&1
endef

# the stock flow, with the place-and-route tool in place of openroad
# its stages run one after another, since each reads the last one's database
FLE_ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
           OPENROAD_EXE=$(FLE_PNR_EXE) PNR_TOOL=laypnr

# the place-and-route tool's own settings for the top, ahead of global placement
FLE_TOP_PLACE_TCL = $(FLE_ROOT)/tools/top_place.tcl

# $(call fle_equivalence,top,netlist,folder,sources,stages,scan outputs,clock)
# eqcheck refuses links and inputs in its own folder, so it runs in the real
# folder with its inputs one below; scan_en is held at 0 and the scan outputs
# leave both designs, as the chains are stitched only in the netlist
define fle_equivalence
rm -rf $(3) && mkdir -p $(3)/in
$(FLE_SYNTH_EXE) ref --top $(1) $(foreach lib,$(FLE_SYNTH_LIBS) $(FLE_MACRO_LIBS),--lib $(lib)) \
  $(foreach port,$(6),--remove-port $(port)) -o $(3)/in/ref.v $(4) > $(3)/ref.log 2>&1
$(FLE_PYTHON) $(FLE_ROOT)/tools/strip_ports.py $(2) $(3)/in/net.v --top $(1) $(foreach port,$(6),--port $(port))
cp -r $(5) $(3)/in/stages
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(1)'" \
  "verilog_design2_top: '$(1)'" \
  "liberty_files: [$(call fle_comma_list,$(foreach lib,$(FLE_SYNTH_LIBS) $(FLE_MACRO_LIBS),'$(lib)'))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: ['$(7)']" \
  "hints: ['in/stages']" \
  "constants: {scan_en: 0}" \
  "budget_wall_s: 1800" \
  "threads: $(FLE_CORES)" \
  "report_json: report.json" > $(3)/job.yaml
cd $$(realpath $(3)) && $(FLE_EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1
endef
fle_empty =
fle_space = $(fle_empty) $(fle_empty)
fle_comma_list = $(subst $(fle_space),$(comma)$(fle_space),$(strip $(1)))
comma = ,
