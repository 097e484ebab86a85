# Synthesis with gatesyn at the slow corner (tools/synth.tcl)

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/rss.v
SYNTH_SDC := constraints/rss_func.sdc
SYNTH_KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# slow corner cells in RVT and LVT, the SRAM views last
SYNTH_PACKED_LIBS := $(foreach vt,RVT LVT,$(foreach group,AO_$(vt)_SS_nldm_211120 INVBUF_$(vt)_SS_nldm_220122 \
	OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120,$(SYNTH_DIR)/lib/asap7sc7p5t_$(group).lib))
SYNTH_LIBERTY := $(SYNTH_PACKED_LIBS) \
	$(SYNTH_KIT_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	$(SYNTH_KIT_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(addprefix $(SYNTH_KIT_LIB)/,fakeram_256x64.lib fakeram_256x128.lib fakeregfile_64x64.lib fakeregfile_128x64.lib)

.PHONY: synth

synth: $(SYNTH_NETLIST)

# The kit packs most of its Liberty, and the timer and the equivalence
# checker want plain files, so they are unpacked once into the build.
$(SYNTH_DIR)/lib/%.lib: $(SYNTH_KIT_LIB)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< >$@.tmp
	mv $@.tmp $@

$(SYNTH_NETLIST): $(call stamp,$(RTL_FILES) design.json $(SYNTH_SDC) constraints/rss_ports.tcl constraints/rss_grade.tcl tools/synth.tcl) $(SYNTH_PACKED_LIBS)
	@mkdir -p $(SYNTH_DIR)
	rm -rf $@ $(SYNTH_DIR)/stages
	SYNTH_LIBERTY="$(SYNTH_LIBERTY)" SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) \
	  gatesyn tools/synth.tcl $(SYNTH_DIR) >$(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-04[012]' $(SYNTH_DIR)/synth.log
	@test -s $@
