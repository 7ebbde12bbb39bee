# ----------------------------------------------------------------------------
# tools.mk    synthesis and layout programs of the flow
# ----------------------------------------------------------------------------

# Layout steps run the flow's scripts on laypnr, which takes OpenROAD's
# commands. openroad itself draws the pictures, since laypnr draws none.
LAYOUT_EXE  := /usr/local/bin/laypnr
PICTURE_EXE := openroad

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# gatesyn at the slow corner, from the file list, with the flow's SDC. The
# script's words are the output folder, the file list, LANES and the SDC. A
# grade gives its own file list, defines and SDC.
$(SYNTH_DIR)/mainmast_wsr.v: tools/synth.tcl $(RTL_FILELIST) $(RTL_SOURCES) $(wildcard constraints/*.sdc)
	mkdir -p $(SYNTH_DIR)
	SYNTH_DEFINES="$(SYNTH_DEFINES)" gatesyn tools/synth.tcl \
	  $(SYNTH_DIR) $(RTL_FILELIST) $(LANES) $(FLOW_SDC_FILE) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-040|FLOW-044|FLOW-046" $(SYNTH_DIR)/synth.log || true

# The netlist of a metal revision, from the revision's patched copy of the
# RTL with its defines, which the equivalence of the revised layout is
# proved against
$(ECO_SYNTH_DIR)/mainmast_wsr.v: tools/synth.tcl $(ECO_SOURCES)/.patched $(wildcard constraints/*.sdc)
	mkdir -p $(ECO_SYNTH_DIR)
	SYNTH_DEFINES="$(ECO_DEFINES)" gatesyn tools/synth.tcl \
	  $(ECO_SYNTH_DIR) $(ECO_FILELIST) $(LANES) constraints/flow.sdc \
	  > $(ECO_SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1)

# Cell count by unit, from a synthesis that keeps the modules' borders
units: tools/synth.tcl tools/count_units.py
	mkdir -p $(SYNTH_DIR)/units
	SYNTH_DEFINES="$(SYNTH_DEFINES)" gatesyn tools/synth.tcl \
	  $(SYNTH_DIR)/units $(RTL_FILELIST) $(LANES) $(FLOW_SDC_FILE) units \
	  > $(SYNTH_DIR)/units/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/units/synth.log; exit 1)
	python3 tools/count_units.py $(SYNTH_DIR)/units/mainmast_wsr.v $(SYNTH_DIR)/units/cell_usage.rpt \
	  | tee $(SYNTH_DIR)/units/units.txt

# ----------------------------------------------------------------------------
# Layout tool settings
# ----------------------------------------------------------------------------

# laypnr's tree builder spends skew on timing unless -max_skew bounds it. The
# bound stays under the 30 ps that the port registers may lie from the mean.
LAYOUT_FLOW_ARGS := CTS_ARGS="-sink_clustering_enable -repair_clock_nets -max_skew 25"
