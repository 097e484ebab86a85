# Release 1.2 functional change: the patched copy of the RTL and bench, and
# its synthesis with gatesyn (tools/synth.tcl), whose netlist is the ECO's
# files.synth. The frozen sources are only read.

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_COPIED := $(RTL_FILES) $(TB_FILES) $(wildcard tb/macros/*.v) design.json
ECO_SOURCES_DONE := $(ECO_SRC)/applied.txt
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/rss.v

.PHONY: eco-sources eco-synth

eco-sources: $(ECO_SOURCES_DONE)

# The copy's design.json names the patched files by their path from the
# project's root, so that the sign-off configurations of the ECO read them.
$(ECO_SOURCES_DONE): $(call stamp,$(ECO_PATCHES) $(ECO_COPIED))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar cf - $(ECO_COPIED) | tar xf - -C $(ECO_SRC)
	for file in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch <$$file || exit 1; done
	python3 -c "import json,sys; d=json.load(open('design.json')); p='$(ECO_SRC)/'; \
	  d['files']=[p+f for f in d['files']]; d['bench']['files']=[p+f for f in d['bench']['files']]; \
	  d['model']=p+d['model']; json.dump(d,open(p+'design.json','w'),indent=2)"
	cat $(ECO_PATCHES) | sha256sum >$@

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_SOURCES_DONE) $(call stamp,$(SYNTH_SDC) constraints/rss_ports.tcl tools/synth.tcl) $(SYNTH_PACKED_LIBS)
	@mkdir -p $(ECO_SYNTH_DIR)
	rm -rf $@ $(ECO_SYNTH_DIR)/stages
	SYNTH_LIBERTY="$(SYNTH_LIBERTY)" SYNTH_RTL="$(ECO_RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) \
	  gatesyn tools/synth.tcl $(ECO_SYNTH_DIR) >$(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-04[012]' $(ECO_SYNTH_DIR)/synth.log
	@test -s $@
