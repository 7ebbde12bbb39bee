# ----------------------------------------------------------------------------
# Makefile    synthesis, layout, sign-off and tests of mainmast_wsr
# ----------------------------------------------------------------------------

# The RTL's own LANES unless given, so that the netlist and the testbench
# agree on the width
LANES        ?= default
RTL_FILELIST ?= rtl/files.f
RTL_SOURCES   = $(shell grep -v '^\s*\(#\|//\|$$\)' $(RTL_FILELIST) 2>/dev/null)

BUILD        ?= build/flow
SYNTH_DIR     = $(BUILD)/synth
FLOW_WORK     = $(abspath $(BUILD)/layout)
THREADS       = 8

FLOW_HOME    ?= /opt/orfs/flow

# Metal revision 1 on the routed base of release 1.1: its flow variant,
# value, change and netlist. Its RTL, model, bench and cases are release
# 1.1's with the change's patch, in a copy that design_metal1.json names.
ECO_VARIANT   = metal1
ECO_REVISION  = 1
ECO_DEFINES   = WSR_METAL_REVISION=$(ECO_REVISION)
ECO_PATCH     = eco/disagree.patch
ECO_CHANGE    = flow/eco_disagree.tcl
ECO_BASE      = eco/base_1_1.txt
ECO_RELEASED  = eco/revision_1_2.txt
ECO_SOURCES   = build/eco/$(ECO_VARIANT)
ECO_FILELIST  = $(ECO_SOURCES)/files.f
ECO_RESULTS   = $(FLOW_WORK)/results/asap7/mainmast_wsr/$(ECO_VARIANT)
ECO_SYNTH_DIR = $(BUILD)/synth_$(ECO_VARIANT)

# ----------------------------------------------------------------------------
# Speed grades
# ----------------------------------------------------------------------------

# The 1.5 GHz part unless GRADE names another. The 1.6 GHz grade (GRADE=1g6)
# is a base-layer build of revision 1's patched sources with the grade's
# define, in a flow variant, configuration and constraints of its own.
GRADE          ?=
FLOW_CONFIG     = flow/config.mk
FLOW_SDC_FILE   = constraints/flow.sdc
FLOW_VARIANT    = base
GRADE_FLOW_ARGS =
SYNTH_DEFINES   =
SDC_SUFFIX      =
SIGNOFF_CONFIG  = signoff/mainmast_wsr.toml
CLOCK_GATES     = cells

ifeq ($(GRADE),1g6)
RTL_FILELIST    = $(ECO_FILELIST)
SYNTH_DIR       = $(BUILD)/synth_1g6
FLOW_CONFIG     = flow/config_1g6.mk
FLOW_SDC_FILE   = constraints/flow_1g6.sdc
FLOW_VARIANT    = 1g6
GRADE_FLOW_ARGS = FLOW_VARIANT=1g6
SYNTH_DEFINES   = WSR_METAL_REVISION=1 WSR_GRADE_1G6
SDC_SUFFIX      = _1g6
SIGNOFF_CONFIG  = signoff/mainmast_wsr_1g6.toml
CLOCK_GATES     = enables_cloned
EXPECTED_REVISION = 1
VIEWS           = $(BUILD)/views_1g6
endif

# The square derivative (GRADE=square) is a base-layer build of revision
# 1's patched sources with the register bank gates, at 1.5 GHz, in a square
# outline of the 2:1 part's area.
FLOORPLAN_GEOMETRY = flow/floorplan.tcl
EQUIVALENCE_DIR    = equivalence$(SDC_SUFFIX)

ifeq ($(GRADE),square)
RTL_FILELIST    = $(ECO_FILELIST)
SYNTH_DIR       = $(BUILD)/synth_square
FLOW_CONFIG     = flow/config_square.mk
FLOW_VARIANT    = square
GRADE_FLOW_ARGS = FLOW_VARIANT=square
SYNTH_DEFINES   = WSR_METAL_REVISION=1 WSR_BANK_GATES
SIGNOFF_CONFIG  = signoff/mainmast_wsr_square.toml
CLOCK_GATES     = enables_cloned
EXPECTED_REVISION = 1
VIEWS           = $(BUILD)/views_square
FLOORPLAN_GEOMETRY = flow/floorplan_square.tcl
EQUIVALENCE_DIR    = equivalence_square
endif

RESULTS = $(FLOW_WORK)/results/asap7/mainmast_wsr/$(FLOW_VARIANT)
export SDC_SUFFIX

include tools/tools.mk

# ----------------------------------------------------------------------------
# Layout flow
# ----------------------------------------------------------------------------

# The platform sets its own list of barred cells, so this one goes on the
# command line. DFFHQx4 has no scan twin, and the falling-edge, set-reset,
# latch and clock gate cells are kept out of repair.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASR* SDFL* DHL* DLL* ICG*

# The synthesized netlist and its SDC stand in for the flow's own synthesis
# (-o keeps make from rebuilding them).
FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
  WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(THREADS) \
  OPENROAD_EXE=$(LAYOUT_EXE) \
  DONT_USE_CELLS="$(DONT_USE)" \
  FLOW_SDC=$(abspath $(FLOW_SDC_FILE)) \
  $(GRADE_FLOW_ARGS) $(LAYOUT_FLOW_ARGS) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# A DEF of each stage, for sign-off and pictures
define write_def
	ODB_FILE=$(RESULTS)/$(1).odb DEF_FILE=$(RESULTS)/$(1).def \
	  $(LAYOUT_EXE) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl > $(RESULTS)/$(1).def.log
endef

.PHONY: units synth floorplan place cts route gds views macro-view netlist signoff early timing picture layout-picture \
  check-floorplan check-reset check-scan check-equivalence check-vt check-clock check-flow checks \
  ci ci-signoff ci-route ci-early ci-floorplan ci-flow ci-equivalence ci-collar ci-spares ci-gating cases bench clean

synth: $(SYNTH_DIR)/mainmast_wsr.v
	mkdir -p $(RESULTS)
	cp -p $(SYNTH_DIR)/mainmast_wsr.v $(RESULTS)/1_2_yosys.v
	echo "source $(abspath $(FLOW_SDC_FILE))" > $(RESULTS)/1_2_yosys.sdc
	touch -r $(SYNTH_DIR)/mainmast_wsr.v $(RESULTS)/1_2_yosys.sdc

floorplan: synth
	$(FLOW) floorplan
	$(call write_def,2_floorplan)

place: floorplan
	$(FLOW) place
	$(call write_def,3_place)

cts: place
	$(FLOW) cts
	$(call write_def,4_cts)

route: cts
	$(FLOW) route
	$(if $(filter 1g6,$(GRADE)),$(MAKE) --no-print-directory GRADE=1g6 grade-bist-eco)
	$(if $(filter square,$(GRADE)),$(MAKE) --no-print-directory GRADE=square square-hold-eco)
	$(call write_def,5_route)

gds: route
	$(FLOW) finish
	$(call write_def,6_final)

# ----------------------------------------------------------------------------
# Metal revision
# ----------------------------------------------------------------------------

# The revision's sources: a copy of release 1.1's RTL, bench, model and
# scripts with the change's patch, and cases that its model writes at the
# revision. The file list names the copy from the repository's root.
ECO_ORIGINALS = $(wildcard rtl/* tb/* model/*.py sim/* tests/*.py tests/*.sh)

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)/.patched

$(ECO_SOURCES)/.patched: $(ECO_PATCH) $(ECO_ORIGINALS)
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)/tests
	cp -r rtl tb model sim $(ECO_SOURCES)/
	cp tests/*.py tests/*.sh $(ECO_SOURCES)/tests/
	patch -p1 -s -d $(ECO_SOURCES) < $(ECO_PATCH)
	cd $(ECO_SOURCES) && python3 tests/gen_cases.py --revision $(ECO_REVISION) > cases.log 2>&1 \
	  || { tail -20 $(ECO_SOURCES)/cases.log; exit 1; }
	sed 's|^rtl/|$(ECO_SOURCES)/rtl/|' $(ECO_SOURCES)/rtl/files.f > $(ECO_FILELIST)
	touch $@

# The routed base must be release 1.1's, byte for byte in the database and
# DEF and apart from the write dates in the GDS, before the change starts.
.PHONY: check-base
check-base:
	scripts/base_identity $(ECO_BASE) $(RESULTS)

# The identity check on copies of the base: new GDS dates must pass, and a
# moved GDS coordinate or DEF coordinate must fail
BASE_FAULTS = $(BUILD)/base_faults

.PHONY: check-base-faults
check-base-faults:
	rm -rf $(BASE_FAULTS)
	python3 tests/eco/break_base.py $(RESULTS) $(BASE_FAULTS)
	scripts/base_identity $(ECO_BASE) $(BASE_FAULTS)/dates
	for fault in geometry def; do \
	  if scripts/base_identity $(ECO_BASE) $(BASE_FAULTS)/$$fault; then \
	    echo "BASE FAULT $$fault MISSED"; exit 1; else echo "BASE FAULT $$fault SEEN"; fi; \
	done

# On the routed base, the revision bits are wired to the value asked for
# and the change's script rewires spare gates, by metal and vias alone, and
# the changed nets are routed again. The result is the fill stage of a flow
# variant of its own, which the flow then reports and streams to GDS.
# eco-only starts from the base as it stands.
ECO_LOGS = $(FLOW_WORK)/logs/asap7/mainmast_wsr/$(ECO_VARIANT)

define metal_revision
	test -f $(RESULTS)/6_final.odb
	scripts/base_identity $(ECO_BASE) $(RESULTS)
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(FLOW_WORK)/reports/asap7/mainmast_wsr/$(ECO_VARIANT)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(FLOW_WORK)/reports/asap7/mainmast_wsr/$(ECO_VARIANT)
	BASE_ODB=$(RESULTS)/6_final.odb ECO_ODB=$(ECO_RESULTS)/6_1_fill.odb METAL_REVISION=$(ECO_REVISION) \
	  ECO_CHANGE=$(ECO_CHANGE) REPORT_DIR=$(FLOW_WORK)/reports/asap7/mainmast_wsr/$(ECO_VARIANT) \
	  /usr/bin/time -f '%e s %M kB' -o $(ECO_LOGS)/6_0_eco.time \
	  $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) flow/eco_revision.tcl > $(ECO_LOGS)/6_0_eco.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/6_0_eco.log; exit 1; }
	grep 'FLW-00[78]' $(ECO_LOGS)/6_0_eco.log
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(FLOW) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	ODB_FILE=$(ECO_RESULTS)/6_final.odb DEF_FILE=$(ECO_RESULTS)/6_final.def \
	  $(LAYOUT_EXE) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl > $(ECO_RESULTS)/6_final.def.log
endef

.PHONY: eco eco-only eco-synth eco-signoff

eco: gds eco-synth
	$(metal_revision)

eco-only:
	$(metal_revision)

eco-synth: $(ECO_SYNTH_DIR)/mainmast_wsr.v

# Sign-off of the revision against the routed base, as a configuration of
# its own, and the spare cells of its layout with the change
eco-signoff: eco macro-view
	scripts/base_identity $(ECO_RELEASED) $(ECO_RESULTS)
	signoff run signoff/mainmast_wsr_$(ECO_VARIANT).toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory check-eco-spares

# The changed paths of the revision, setup at the slow corner and hold at
# the fast one in each mode, on the parasitics of the revision's sign-off
ECO_SIGNOFF_SPEF = build/signoff/mainmast_wsr_$(ECO_VARIANT)/parasitics
ECO_PATHS        = $(BUILD)/eco_paths

.PHONY: eco-paths check-eco-equivalence check-eco-scan
eco-paths:
	rm -rf $(ECO_PATHS)
	for mode in func bist shift; do \
	  for corner in slow fast; do \
	    spef=$(ECO_SIGNOFF_SPEF)/$$(echo $$corner | sed 's/slow/SS/; s/fast/FF/').spef; \
	    test -f $$spef || { echo "ECO PATHS FAIL: no sign-off parasitics $$spef"; exit 1; }; \
	    ODB_FILE=$(ECO_RESULTS)/6_final.odb MODE=$$mode CORNER=$$corner SPEF_FILE=$$spef REPORT_DIR=$(ECO_PATHS) \
	    FLOW_HOME=$(FLOW_HOME) $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) scripts/eco_paths.tcl \
	      > $(ECO_PATHS).$$mode.$$corner.log 2>&1 || { tail -5 $(ECO_PATHS).$$mode.$$corner.log; exit 1; }; \
	  done; \
	done
	cat $(ECO_PATHS)/paths.*.csv | awk -F, 'NR == 1 || $$1 != "mode"' > $(ECO_PATHS)/paths.csv
	awk -F, 'NR > 1 {n++; if ($$7 < 0) bad++} END {printf "%d changed paths, %d with negative slack\n", n, bad; \
	  if (n == 0 || bad) {print "ECO PATHS FAIL"; exit 1} print "ECO PATHS PASS"}' $(ECO_PATHS)/paths.csv

# The revision's chains, flushed through its final netlist
check-eco-scan:
	tools/scan_flush $(ECO_RESULTS)/6_final.v

# The revision's final netlist against its patched RTL
check-eco-equivalence: eco-sources
	FILE_LIST=$(ECO_FILELIST) SYNTH_DEFINES="$(ECO_DEFINES)" CHECK_DIR=build/checks/equivalence_$(ECO_VARIANT) \
	  tools/equivalence $(ECO_RESULTS)/6_final.v

.PHONY: check-eco-spares check-eco-spares-faults
check-eco-spares:
	ODB_FILE=$(ECO_RESULTS)/6_final.odb REPORT_DIR=$(BUILD)/check_spares_$(ECO_VARIANT) EXPECTED_REVISION=$(ECO_REVISION) \
	FLOW_HOME=$(FLOW_HOME) $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) scripts/check_spares \
	  > $(BUILD)/check_spares_$(ECO_VARIANT).log 2>&1; \
	  grep -v '^\[INFO\|^read /\|generated-by' $(BUILD)/check_spares_$(ECO_VARIANT).log; \
	  grep -q '^SPARES CHECK PASS' $(BUILD)/check_spares_$(ECO_VARIANT).log

# ----------------------------------------------------------------------------
# Macro view for sign-off
# ----------------------------------------------------------------------------

# The macro's Liberty without the kit's placeholder power, so that sign-off
# counts the specification's 3.5 mW a macro once (signoff/mainmast_wsr.toml)
MACRO_VIEW = build/macro/fakeram_256x64.lib

$(MACRO_VIEW): scripts/macro_power_view
	mkdir -p $(dir $@)
	scripts/macro_power_view $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $@

macro-view: $(MACRO_VIEW)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The views of the final database. views-only writes them from the results
# as they stand, so that a signed-off build is not made again. Each corner's
# timing model is written in a session of its own, from the constraints
# without their driving cells, which would be counted into every arc, and
# without case analysis, so that the scan and BIST pins keep their arcs. The
# kit has one set of extraction rules, so one SPEF serves both corners.
VIEWS      ?= $(BUILD)/views
VIEWS_WORK  = $(VIEWS)/work
VIEWS_ENV   = ODB_FILE=$(RESULTS)/6_final.odb VIEWS=$(abspath $(VIEWS)) \
  MODEL_CONSTRAINTS=$(abspath $(VIEWS_WORK))/constraints FLOW_HOME=$(FLOW_HOME)

define write_views
	test -f $(RESULTS)/6_final.odb -a -f $(RESULTS)/6_final.gds
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS_WORK)/constraints
	for file in constraints/*.sdc; do \
	  sed -e '/set_driving_cell/d' -e '/set_case_analysis/d' $$file > $(VIEWS_WORK)/constraints/$$(basename $$file); \
	done
	cp $(RESULTS)/6_final.gds $(VIEWS)/mainmast_wsr.gds
	for step in slow fast func bist shift; do \
	  case $$step in slow|fast) session="CORNER=$$step" ;; *) session="CORNER=slow MODE=$$step" ;; esac; \
	  env $(VIEWS_ENV) $$session $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) flow/views.tcl \
	    > $(VIEWS_WORK)/$$step.log 2>&1 || { tail -20 $(VIEWS_WORK)/$$step.log; exit 1; }; \
	done
	scripts/scan_chains $(VIEWS)/mainmast_wsr.v $(VIEWS)/mainmast_wsr_scan_chains
	ls -l $(VIEWS)
endef

.PHONY: views-only check-views view-record

views: gds
	$(write_views)

views-only:
	$(write_views)

# The LEF against the DEF, each timing model against the routed block's own
# arcs at one operating point, and the scan chain description against the
# netlist, and against the shift simulation's chains where SCAN_FLUSH_LOG
# names its output. The tolerance is under half of the 8 ps hold
# uncertainty, so that a model error takes little of the top's hold margin.
LIBERTY_POINT     = CLOCK_SLEW=40 INPUT_SLEW=20 LOAD=4
LIBERTY_TOLERANCE = 3
SCAN_FLUSH_LOG   ?=

check-views:
	@mkdir -p $(VIEWS_WORK); status=0; \
	scripts/check_lef $(VIEWS)/mainmast_wsr.lef $(RESULTS)/6_final.def || status=1; \
	for corner in slow fast; do \
	  arcs="$(VIEWS_ENV) $(LIBERTY_POINT) CORNER=$$corner TOP_VERILOG=$(abspath $(VIEWS_WORK))/top_$$corner.v"; \
	  env $$arcs ARCS_FILE=$(abspath $(VIEWS_WORK))/arcs_routed_$$corner.csv \
	    $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) scripts/liberty_arcs.tcl \
	    > $(VIEWS_WORK)/arcs_routed_$$corner.log 2>&1 || { tail -5 $(VIEWS_WORK)/arcs_routed_$$corner.log; status=1; continue; }; \
	  env $$arcs ARCS_FILE=$(abspath $(VIEWS_WORK))/arcs_model_$$corner.csv MODEL=$(abspath $(VIEWS))/mainmast_wsr_$$corner.lib \
	    $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) scripts/liberty_arcs.tcl \
	    > $(VIEWS_WORK)/arcs_model_$$corner.log 2>&1 || { tail -5 $(VIEWS_WORK)/arcs_model_$$corner.log; status=1; continue; }; \
	  scripts/check_liberty $(VIEWS_WORK)/arcs_routed_$$corner.csv $(VIEWS_WORK)/arcs_model_$$corner.csv \
	    $(LIBERTY_TOLERANCE) $(VIEWS_WORK)/liberty_$$corner.csv || status=1; \
	done; \
	scripts/check_scan_chains $(VIEWS)/mainmast_wsr.v $(VIEWS)/mainmast_wsr_scan_chains $(SCAN_FLUSH_LOG) || status=1; \
	if [ $$status -eq 0 ]; then echo "VIEWS CHECK PASS ($(VIEWS))"; else echo "VIEWS CHECK FAIL ($(VIEWS))"; fi; \
	exit $$status

# Release record of the views, with each file's size and checksum. RECORD
# names the .rst, which goes to runs/ at a release.
VIEWS_RUN ?= $(notdir $(BUILD))
RECORD    ?= $(VIEWS)/views_record.rst

view-record:
	scripts/view_record $(VIEWS) $(VIEWS_RUN) $(RESULTS)/6_final.odb $(RECORD)

# The revision's views, written from its own layout and checked as the
# base's are, then held to the base's: the same LEF, and each corner's
# Liberty arcs within the views' tolerance of the base's. The base's views
# are written first where they are missing.
ECO_VIEWS = $(BUILD)/views_$(ECO_VARIANT)

.PHONY: eco-views check-eco-views
eco-views:
	$(MAKE) --no-print-directory views-only RESULTS=$(ECO_RESULTS) VIEWS=$(ECO_VIEWS)

check-eco-views:
	@test -f $(VIEWS)/work/arcs_model_slow.csv || $(MAKE) --no-print-directory views-only check-views
	@status=0; \
	$(MAKE) --no-print-directory check-views RESULTS=$(ECO_RESULTS) VIEWS=$(ECO_VIEWS) || status=1; \
	if diff -q $(VIEWS)/mainmast_wsr.lef $(ECO_VIEWS)/mainmast_wsr.lef; then \
	  echo "LEF equal to the base's"; else echo "FAIL  LEF differs from the base's"; status=1; fi; \
	for corner in slow fast; do \
	  echo "Liberty arcs at $$corner, revision against base:"; \
	  scripts/check_liberty $(VIEWS)/work/arcs_model_$$corner.csv $(ECO_VIEWS)/work/arcs_model_$$corner.csv \
	    $(LIBERTY_TOLERANCE) $(ECO_VIEWS)/work/liberty_base_$$corner.csv || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "REVISION VIEWS CHECK PASS ($(ECO_VIEWS))"; else echo "REVISION VIEWS CHECK FAIL ($(ECO_VIEWS))"; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Integration figures
# ----------------------------------------------------------------------------

# Both read the final layout as it stands, so that they report on a build
# that has been signed off without rebuilding it.
.PHONY: pin-table power-modes

# Pins by group and edge, as doc/integration.rst gives them
pin-table:
	scripts/pin_table $(RESULTS)/6_final.def

# Power in each mode at each corner, an estimate from stated activity and
# macro figures. The first run extracts the wires for all of them.
POWER_DIR ?= $(BUILD)/power_modes

power-modes: $(MACRO_VIEW)
	rm -rf $(POWER_DIR)
	mkdir -p $(POWER_DIR)
	for corner in slow typical fast; do \
	  for mode in func bist shift; do \
	    ODB_FILE=$(RESULTS)/6_final.odb MODE=$$mode CORNER=$$corner MACRO_VIEW=$(abspath $(MACRO_VIEW)) \
	    SPEF_FILE=$(abspath $(POWER_DIR))/mainmast_wsr.spef REPORT_DIR=$(abspath $(POWER_DIR)) FLOW_HOME=$(FLOW_HOME) \
	      $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) scripts/power_modes.tcl > $(POWER_DIR)/$$mode.$$corner.log 2>&1 \
	      || { tail -20 $(POWER_DIR)/$$mode.$$corner.log; exit 1; }; \
	  done; \
	done
	cat $(POWER_DIR)/summary.txt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def

# The placed design against the floorplan and scan targets, with the top
# routing layer that the flow takes
check-floorplan: place
	DEF_FILE=$(RESULTS)/3_place.def FLOW_HOME=$(FLOW_HOME) FLOORPLAN_GEOMETRY=$(FLOORPLAN_GEOMETRY) \
	MAX_ROUTING_LAYER=$$($(FLOW) -s print-MAX_ROUTING_LAYER | sed -n 's/^MAX_ROUTING_LAYER: //p') \
	  $(PICTURE_EXE) -exit -no_init scripts/check_floorplan.tcl > $(BUILD)/check_floorplan.log 2>&1; \
	  status=$$?; grep -v '^\[INFO\|^read\|^OpenROAD\|^Features\|^This\|^Components' $(BUILD)/check_floorplan.log; exit $$status

# Slow-corner timing of the placed design in each mode
timing: place
	rm -f $(BUILD)/timing_place/summary.txt
	for mode in func bist shift; do \
	  ODB_FILE=$(RESULTS)/3_place.odb MODE=$$mode REPORT_DIR=$(BUILD)/timing_place FLOW_HOME=$(FLOW_HOME) \
	    $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) flow/report_timing.tcl > $(BUILD)/timing_place.$$mode.log 2>&1 || exit 1; \
	done
	cat $(BUILD)/timing_place/summary.txt

# Timing of the routed design in each mode, setup at the slow corner and
# hold at the fast one, on extracted wires
timing-route: route
	rm -f $(BUILD)/timing_route/summary.txt
	for mode in func bist shift; do \
	  for corner in slow fast; do \
	    ODB_FILE=$(RESULTS)/5_route.odb MODE=$$mode CORNER=$$corner CLOCK_TREE=1 EXTRACT=1 \
	      REPORT_DIR=$(BUILD)/timing_route FLOW_HOME=$(FLOW_HOME) \
	      $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) flow/report_timing.tcl \
	      > $(BUILD)/timing_route.$$mode.$$corner.log 2>&1 || exit 1; \
	  done; \
	done
	cat $(BUILD)/timing_route/summary.txt

# Placement picture, small enough for the repository
picture: place
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(RESULTS)/3_place.def IMAGE_FILE=$(BUILD)/placement.png \
	  FLOW_HOME=$(FLOW_HOME) $(PICTURE_EXE) -exit -no_init flow/picture.tcl > $(BUILD)/picture.log 2>&1

# Routed layout picture
layout-picture: gds
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(RESULTS)/6_final.def IMAGE_FILE=$(BUILD)/layout.png IMAGE_WIDTH=560 \
	  FLOW_HOME=$(FLOW_HOME) $(PICTURE_EXE) -exit -no_init flow/picture.tcl > $(BUILD)/layout_picture.log 2>&1

# Floorplan picture of the routed layout: macros by store, cells by unit,
# avenues, strips and the clock trunk
.PHONY: floorplan-picture
PYTHON_EXE ?= python3

floorplan-picture: gds
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/floorplan_picture.py $(RESULTS)/6_final.def $(BUILD)/floorplan.png \
	  > $(BUILD)/floorplan_picture.log 2>&1 || (tail -20 $(BUILD)/floorplan_picture.log; exit 1)

# The revision's new wires and used spares over the AV5 column
.PHONY: eco-picture
eco-picture:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/eco_picture.py $(ECO_RESULTS)/6_final.def $(BUILD)/eco_disagree.png \
	  215 0 265 151.47 300 > $(BUILD)/eco_picture.log 2>&1 || (tail -20 $(BUILD)/eco_picture.log; exit 1)

# Netlist of a stage for the checks: the final one, or the routed one in CI
NETLIST_STAGE ?= 6_final
CHECK_NETLIST  = $(RESULTS)/$(NETLIST_STAGE).v
netlist_after_6_final = gds
netlist_after_5_route = route
netlist_after_3_place = place

netlist: $(netlist_after_$(NETLIST_STAGE))
	ODB_FILE=$(RESULTS)/$(NETLIST_STAGE).odb VERILOG_FILE=$(CHECK_NETLIST) \
	  $(LAYOUT_EXE) -exit -no_init $(FLOW_HOME)/scripts/write_verilog.tcl > $(CHECK_NETLIST).log

check-reset: netlist
	tools/x_reset_check rtl/files.f
	tools/x_reset_check $(CHECK_NETLIST)

check-scan: netlist
	tools/scan_flush $(CHECK_NETLIST)

check-equivalence: netlist
	FILE_LIST=$(RTL_FILELIST) SYNTH_DEFINES="$(SYNTH_DEFINES)" CHECK_DIR=build/checks/$(EQUIVALENCE_DIR) \
	  CLOCK_GATES=$(CLOCK_GATES) tools/equivalence $(CHECK_NETLIST)

check-vt: netlist
	scripts/check_vt $(CHECK_NETLIST)

# Insertion delay and skew of the routed tree at each corner. The port
# registers may lie 30 ps from the mean; the insertion and skew limits hold
# the tree to what the plan gives it.
CLOCK_LIMITS = INSERTION_LIMIT=350 SKEW_LIMIT=60 PORT_SKEW_LIMIT=30

check-clock: route
	for corner in slow fast; do \
	  ODB_FILE=$(RESULTS)/5_route.odb CORNER=$$corner EXTRACT=1 FLOW_HOME=$(FLOW_HOME) $(CLOCK_LIMITS) \
	    $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) scripts/clock_report.tcl > $(BUILD)/clock_report.$$corner.log 2>&1; \
	  status=$$?; grep -v '^\[INFO\|^read\|generated-by' $(BUILD)/clock_report.$$corner.log; \
	  test $$status -eq 0 || exit 1; \
	done

# The collars on the routed netlist: no test logic between read data and its
# first functional register, one 2:1 mux on each macro input, and func slack
# of the macro paths at both corners on extracted wires
.PHONY: check-collar
check-collar: netlist route
	NETLIST=$(CHECK_NETLIST) ODB_FILE=$(RESULTS)/$(NETLIST_STAGE).odb REPORT_DIR=$(BUILD)/check_collar \
	FLOW_HOME=$(FLOW_HOME) $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) scripts/check_collar \
	  > $(BUILD)/check_collar.log 2>&1; \
	  grep -v '^\[INFO\|^read /\|generated-by' $(BUILD)/check_collar.log; \
	  grep -q '^COLLAR CHECK PASS' $(BUILD)/check_collar.log

# Spare clusters and revision cells of the final layout against the plan,
# with the METAL_REVISION value that the layout must wire
.PHONY: check-spares check-spares-faults
EXPECTED_REVISION ?= 0
SPARES_FAULTS      = $(BUILD)/check_spares_faults

check-spares: $(netlist_after_$(NETLIST_STAGE))
	ODB_FILE=$(RESULTS)/$(NETLIST_STAGE).odb REPORT_DIR=$(BUILD)/check_spares EXPECTED_REVISION=$(EXPECTED_REVISION) \
	FLOORPLAN_GEOMETRY=$(FLOORPLAN_GEOMETRY) \
	FLOW_HOME=$(FLOW_HOME) $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) scripts/check_spares \
	  > $(BUILD)/check_spares.log 2>&1; \
	  grep -v '^\[INFO\|^read /\|generated-by' $(BUILD)/check_spares.log; \
	  grep -q '^SPARES CHECK PASS' $(BUILD)/check_spares.log

# The check on damaged copies of a database, each of which must fail with
# its fault: a spare input left floating, a revision bit moved onto a spare
# inverter, and (on the revision) a used spare input left on its tie
define spares_fault
	ODB_FILE=$(RESULTS)/$(NETLIST_STAGE).odb BROKEN_ODB_FILE=$(SPARES_FAULTS)/$(1).odb \
	  $(LAYOUT_EXE) -exit -no_init tests/spares/break_$(1).tcl > $(SPARES_FAULTS)/break_$(1).log 2>&1 \
	  || { tail -5 $(SPARES_FAULTS)/break_$(1).log; exit 1; }
	ODB_FILE=$(SPARES_FAULTS)/$(1).odb REPORT_DIR=$(SPARES_FAULTS)/$(1) EXPECTED_REVISION=$(EXPECTED_REVISION) \
	FLOORPLAN_GEOMETRY=$(FLOORPLAN_GEOMETRY) \
	FLOW_HOME=$(FLOW_HOME) $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) scripts/check_spares \
	  > $(SPARES_FAULTS)/$(1).log 2>&1; \
	  status=$$?; grep '^FAIL\|^SPARES CHECK' $(SPARES_FAULTS)/$(1).log; \
	  if [ $$status -ne 0 ] && grep -q '$(2)' $(SPARES_FAULTS)/$(1).log; then \
	    echo "SPARES FAULT $(1) SEEN"; else echo "SPARES FAULT $(1) MISSED"; exit 1; fi
endef

check-spares-faults: $(netlist_after_$(NETLIST_STAGE))
	rm -rf $(SPARES_FAULTS)
	mkdir -p $(SPARES_FAULTS)
	$(call spares_fault,input,^FAIL  ties: spare_[a-z0-9_]*/[A-Z0-9]* is unconnected$$)
	$(call spares_fault,revision,^FAIL  revision: bit 1: neither )

# The check on the revision's database with one input of a used spare put
# back on its tie net
check-eco-spares-faults: RESULTS = $(ECO_RESULTS)
check-eco-spares-faults: EXPECTED_REVISION = $(ECO_REVISION)
check-eco-spares-faults:
	rm -rf $(SPARES_FAULTS)/used $(SPARES_FAULTS)/used.odb
	mkdir -p $(SPARES_FAULTS)
	$(call spares_fault,used,^FAIL  used: spare_[a-z0-9_]*/[A-Z0-9]* is still on its tie net spare_[a-z0-9_]*$$)

# The revision's bench on copies of its RTL with bit 23 forced to 0 and with
# bit 23 left on response beats, each of which must fail
.PHONY: check-eco-bench-faults
check-eco-bench-faults: eco-sources
	bash tests/eco/bench_faults.sh $(ECO_SOURCES)

# Edges of every gated clock of the RTL in the windows where the
# specification stops its gate, on bench runs under a probe top
.PHONY: check-gating
GATING_RUNS ?= workload bist

check-gating:
	tools/gating_sim $(RTL_FILELIST) $(GATING_RUNS)

# The probe on the grade's sources with its define, at 625 ps. Each bank
# gate of the grade is also held, cycle by cycle, to its registers' load
# condition. The modes run never writes the fourth queue entry, so it is
# left out: a bank that is never loaded fails.
GRADE_GATING_RUNS ?= workload stalls config resets limits splice bist datapath
GRADE_GATING_ENV   = GATING_SOURCES=$(ECO_SOURCES) GATING_DEFINES="WSR_METAL_REVISION=1 WSR_GRADE_1G6" \
  GATING_ARGS="+cases=$(ECO_SOURCES)/tests/cases +period_ns=0.625"

.PHONY: check-grade-gating check-grade-gating-faults
check-grade-gating: eco-sources
	$(GRADE_GATING_ENV) GATING_FOLDER=build/checks/gating_1g6 tools/gating_sim $(ECO_FILELIST) $(GRADE_GATING_RUNS)

# The same probe on a copy of the grade's RTL whose result gate is held
# open, which must fail on that gate's edges with its load condition low
GATING_FAULTS = build/checks/gating_faults

check-grade-gating-faults: eco-sources
	rm -rf $(GATING_FAULTS)
	mkdir -p $(GATING_FAULTS)
	cp -r $(ECO_SOURCES)/rtl $(GATING_FAULTS)/
	patch -p1 -s -d $(GATING_FAULTS) < tests/gating/result_open.patch
	sed 's|^rtl/|$(GATING_FAULTS)/rtl/|' $(GATING_FAULTS)/rtl/files.f > $(GATING_FAULTS)/files.f
	$(GRADE_GATING_ENV) GATING_FOLDER=$(GATING_FAULTS)/runs tools/gating_sim $(GATING_FAULTS)/files.f workload \
	  > $(GATING_FAULTS)/gating.log 2>&1; status=$$?; \
	grep 'u_result_clock_gate\|^GATING' $(GATING_FAULTS)/gating.log; \
	if [ $$status -ne 0 ] && grep -q '^  u_result_clock_gate: edge at cycle [0-9]* with its load condition low$$' $(GATING_FAULTS)/gating.log; then \
	  echo "GATING FAULT result_open SEEN"; else echo "GATING FAULT result_open MISSED"; exit 1; fi

# The routed design against the pending list: unconstrained endpoints,
# constraints that match nothing, placement, supplies, unrouted nets, the
# router's violations and slack in each mode
check-flow: route
	for mode in func bist shift; do \
	  log=$(BUILD)/check_flow.$$mode.log; \
	  ODB_FILE=$(RESULTS)/5_route.odb MODE=$$mode DRC_REPORT=$(FLOW_WORK)/reports/asap7/mainmast_wsr/$(FLOW_VARIANT)/5_route_drc.rpt \
	  PENDING=signoff/pending FLOW_HOME=$(FLOW_HOME) \
	    $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) scripts/check_flow.tcl > $$log 2>&1; \
	  status=$$?; grep '^pending\|^FAIL\|^FLOW CHECK\|^timing\|^router\|^Error' $$log; \
	  if grep -q 'unconstrained endpoints' $$log && ! grep -q '^mainmast_wsr:constrained ' signoff/pending; then \
	    grep 'unconstrained endpoints' $$log; echo "FAIL     constrained: unconstrained endpoints in $$mode"; status=1; \
	  fi; \
	  if grep -q 'STA-[0-9]*\].* not found' $$log && ! grep -q '^mainmast_wsr:sdc ' signoff/pending; then \
	    grep 'STA-[0-9]*\].* not found' $$log; echo "FAIL     sdc: a constraint of $$mode matches nothing"; status=1; \
	  fi; \
	  test $$status -eq 0 || exit 1; \
	done

# scan_en to every scan flop's SE in the shift mode: setup at the slow
# corner and hold at the fast one, on the flow's extraction of the final
# layout (SCAN_ENABLE_ODB), each pin timed and met. The fault holds scan_en
# high in shift on a copy of the constraints, as they stood before scan_en
# was timed, and must leave every pin untimed.
SCAN_ENABLE_ODB ?= $(RESULTS)/6_final.odb
SCAN_ENABLE_DIR ?= $(BUILD)/check_scan_enable_$(notdir $(patsubst %/,%,$(dir $(SCAN_ENABLE_ODB))))
SCAN_ENABLE_SDC  = shift$(SDC_SUFFIX).sdc

define scan_enable_check
	ODB_FILE=$(SCAN_ENABLE_ODB) SDC_FILE=$(1)/$(SCAN_ENABLE_SDC) SPEF_FILE=$(abspath $(SCAN_ENABLE_DIR))/final.spef \
	  REPORT_FILE=$(SCAN_ENABLE_DIR)/$(2).rpt FLOW_HOME=$(FLOW_HOME) \
	  $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) scripts/check_scan_enable.tcl > $(SCAN_ENABLE_DIR)/$(2).log 2>&1
endef

.PHONY: check-scan-enable check-scan-enable-faults
check-scan-enable:
	test -f $(SCAN_ENABLE_ODB)
	mkdir -p $(SCAN_ENABLE_DIR)
	$(call scan_enable_check,constraints,timed); \
	  status=$$?; grep '^scan flops\|^scan_en tree\|at slow\|at fast\|^SCAN ENABLE\|^Error' $(SCAN_ENABLE_DIR)/timed.log; exit $$status

check-scan-enable-faults:
	test -f $(SCAN_ENABLE_ODB)
	rm -rf $(SCAN_ENABLE_DIR)/held
	mkdir -p $(SCAN_ENABLE_DIR)/held
	cp constraints/*.sdc $(SCAN_ENABLE_DIR)/held/
	sed -i 's/^set_case_analysis 1 \[get_ports test_mode\]$$/&\nset_case_analysis 1 [get_ports scan_en]/' \
	  $(SCAN_ENABLE_DIR)/held/shift.sdc
	grep -q '^set_case_analysis 1 \[get_ports scan_en\]$$' $(SCAN_ENABLE_DIR)/held/shift.sdc
	$(call scan_enable_check,$(SCAN_ENABLE_DIR)/held,held); \
	  status=$$?; grep 'at slow\|at fast\|^SCAN ENABLE\|^Error' $(SCAN_ENABLE_DIR)/held.log; \
	  if [ $$status -ne 0 ] && grep -q '^setup at slow: 0 of [0-9]* SE pins timed from scan_en$$' $(SCAN_ENABLE_DIR)/held.log \
	    && grep -q '^hold at fast: 0 of [0-9]* SE pins timed from scan_en$$' $(SCAN_ENABLE_DIR)/held.log; then \
	    echo "SCAN ENABLE FAULT held SEEN"; else echo "SCAN ENABLE FAULT held MISSED"; exit 1; fi

checks: check-reset check-scan check-equivalence check-vt check-clock check-collar check-spares check-gating \
  check-eco-spares check-eco-equivalence check-eco-scan eco-paths check-scan-enable check-scan-enable-faults
	$(MAKE) --no-print-directory check-scan-enable SCAN_ENABLE_ODB=$(ECO_RESULTS)/6_final.odb

# The base with revision 1, the grade and the square, each signed off with
# its own configuration. SIGNOFF_FLAGS takes --record after a change that
# moves the main figures, and --release for a release.
SIGNOFF_FLAGS ?=

# Each part's time goes to $(BUILD)/signoff_times.txt and is printed at
# the end.
SIGNOFF_TIMES = $(BUILD)/signoff_times.txt

define timed
	@start=$$(date +%s); $(2); status=$$?; \
	echo "$(1): $$(( ($$(date +%s) - start) / 60 )) min" | tee -a $(SIGNOFF_TIMES); exit $$status
endef

# Parts side by side: the three layouts, each at THREADS, and then each
# part's own checks beside the next sign-off. Sign-offs run one at a time,
# since one takes most of the memory. Each background part writes its log
# to $(BUILD) and is waited for before the verdict.
define beside
	@start=$$(date +%s); \
	( $(2) ) > $(BUILD)/$(3).log 2>&1 & side=$$!; \
	$(4); status=$$?; \
	wait $$side; side_status=$$?; tail -5 $(BUILD)/$(3).log; \
	echo "$(1): $$(( ($$(date +%s) - start) / 60 )) min" | tee -a $(SIGNOFF_TIMES); \
	test $$status -eq 0 -a $$side_status -eq 0
endef

.PHONY: signoff-layouts
signoff-layouts:
	( $(MAKE) --no-print-directory gds eco-synth ) > $(BUILD)/layout_base.log 2>&1 & base=$$!; \
	( $(MAKE) --no-print-directory grade ) > $(BUILD)/layout_grade.log 2>&1 & grade=$$!; \
	( $(MAKE) --no-print-directory square ) > $(BUILD)/layout_square.log 2>&1 & square=$$!; \
	status=0; \
	for job in base:$$base grade:$$grade square:$$square; do \
	  wait $${job#*:} || { echo "FAIL  layout of the $${job%%:*}"; tail -20 $(BUILD)/layout_$${job%%:*}.log; status=1; }; \
	done; \
	exit $$status

signoff:
	@mkdir -p $(BUILD); rm -f $(SIGNOFF_TIMES)
	$(call timed,sources and macro view,$(MAKE) --no-print-directory eco-sources macro-view)
	$(call timed,layouts of the base and grade and square side by side,$(MAKE) --no-print-directory signoff-layouts)
	$(call timed,release 1.2 base sign-off,signoff run signoff/mainmast_wsr.toml -j $(THREADS) $(SIGNOFF_FLAGS))
	$(call timed,release 1.2 revision 1 layout and sign-off,$(MAKE) --no-print-directory eco-signoff)
	$(call beside,1.6 GHz grade sign-off beside release 1.2's own checks,$(MAKE) --no-print-directory checks check-flow,checks_release_1_2,signoff run signoff/mainmast_wsr_1g6.toml -j $(THREADS) $(SIGNOFF_FLAGS))
	$(call beside,square sign-off beside the grade's own checks,$(MAKE) --no-print-directory grade-checks,checks_grade,signoff run signoff/mainmast_wsr_square.toml -j $(THREADS) $(SIGNOFF_FLAGS))
	$(call timed,square own checks,$(MAKE) --no-print-directory square-checks check-square-identity)
	@cat $(SIGNOFF_TIMES)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Every step runs, and the verdict counts them. The steps run in three
# lanes side by side, each in order: the base with its revision, the grade
# with the benches, and the square. Each layout starts from a clean folder
# of its own, goes through the final stage and is held to its identity
# record. The macro view and the revision's sources are made once, ahead of
# the lanes. Each lane's log is printed when all have ended, with each
# step's time.
CI_BUILD        = build/ci
CI_GRADE_BUILD  = build/ci_grade
CI_SQUARE_BUILD = build/ci_square
CI_BASE_STEPS   = ci-route ci-signoff ci-early ci-floorplan ci-flow ci-equivalence ci-collar ci-spares ci-eco
CI_GRADE_STEPS  = ci-gating ci-eco-bench ci-grade-bench ci-grade-route
CI_SQUARE_STEPS = ci-square-route
CI_STEPS        = $(CI_BASE_STEPS) $(CI_GRADE_STEPS) $(CI_SQUARE_STEPS)

.PHONY: ci ci-lane
ci:
	@mkdir -p build; rm -f build/ci_lane_*.txt build/ci_lane_*.log
	@$(MAKE) --no-print-directory macro-view eco-sources || { echo "FAIL  ci: macro view or revision sources"; exit 1; }
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory ci-lane LANE=base STEPS="$(CI_BASE_STEPS)" > build/ci_lane_base.log 2>&1 & \
	$(MAKE) --no-print-directory ci-lane LANE=grade STEPS="$(CI_GRADE_STEPS)" > build/ci_lane_grade.log 2>&1 & \
	$(MAKE) --no-print-directory ci-lane LANE=square STEPS="$(CI_SQUARE_STEPS)" > build/ci_lane_square.log 2>&1 & \
	wait; \
	for lane in base grade square; do echo "==== lane $$lane"; cat build/ci_lane_$$lane.log; done; \
	echo "==== steps"; cat build/ci_lane_base.txt build/ci_lane_grade.txt build/ci_lane_square.txt 2> /dev/null; \
	passed=$$(cat build/ci_lane_*.txt 2> /dev/null | grep -c '^PASS'); \
	failed=$$(( $(words $(CI_STEPS)) - passed )); \
	echo "$$passed passed, $$failed failed, $$(( ($$(date +%s) - start) / 60 )) min"; \
	test $$failed -eq 0

ci-lane:
	@for step in $(STEPS); do \
	  begin=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$$verdict  $$step  $$(( $$(date +%s) - begin )) s" | tee -a build/ci_lane_$(LANE).txt; \
	done

# The outline goal is measured on the layout that CI has just built
ci-signoff: macro-view
	signoff run signoff/mainmast_wsr.toml -D build=$(CI_BUILD) --out build/signoff/ci \
	  --only lock,design,bench,coverage,mutants,placement,goals

ci-route:
	rm -rf $(CI_BUILD)
	mkdir -p $(CI_BUILD)
	$(MAKE) --no-print-directory gds BUILD=$(CI_BUILD) > $(CI_BUILD).route.log 2>&1 \
	  || (tail -40 $(CI_BUILD).route.log; exit 1)

ci-early:
	$(MAKE) --no-print-directory early BUILD=$(CI_BUILD)

ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan BUILD=$(CI_BUILD)

ci-flow:
	$(MAKE) --no-print-directory check-flow BUILD=$(CI_BUILD)
	$(MAKE) --no-print-directory check-scan-enable check-scan-enable-faults BUILD=$(CI_BUILD)

ci-equivalence:
	$(MAKE) --no-print-directory check-equivalence BUILD=$(CI_BUILD) NETLIST_STAGE=5_route

ci-collar:
	$(MAKE) --no-print-directory check-collar BUILD=$(CI_BUILD) NETLIST_STAGE=5_route

ci-spares:
	$(MAKE) --no-print-directory check-spares BUILD=$(CI_BUILD) NETLIST_STAGE=6_final

ci-gating:
	$(MAKE) --no-print-directory check-gating

# The revision's patched bench on its patched RTL, and each of its faults
ci-eco-bench: macro-view eco-sources
	signoff run signoff/mainmast_wsr_$(ECO_VARIANT).toml --out build/signoff/ci_$(ECO_VARIANT) --only lock,design,bench
	$(MAKE) --no-print-directory check-eco-bench-faults

# The grade's bench at 625 ps with its faults and its clock gate probe, and
# its layout through detailed routing with its flow check, early sign-off
# and equivalence
ci-grade-bench: macro-view eco-sources
	signoff run signoff/mainmast_wsr_1g6.toml --out build/signoff/ci_1g6 --only lock,design,bench
	$(MAKE) --no-print-directory check-grade-bench-faults
	$(MAKE) --no-print-directory check-grade-gating check-grade-gating-faults check-grade-pack-faults

ci-grade-route: eco-sources
	rm -rf $(CI_GRADE_BUILD)
	mkdir -p $(CI_GRADE_BUILD)
	$(MAKE) --no-print-directory gds GRADE=1g6 BUILD=$(CI_GRADE_BUILD) > $(CI_GRADE_BUILD).route.log 2>&1 \
	  || (tail -40 $(CI_GRADE_BUILD).route.log; exit 1)
	$(MAKE) --no-print-directory check-grade-identity BUILD=$(CI_GRADE_BUILD)
	$(MAKE) --no-print-directory check-flow check-scan-enable GRADE=1g6 BUILD=$(CI_GRADE_BUILD)
	$(MAKE) --no-print-directory early GRADE=1g6 BUILD=$(CI_GRADE_BUILD)
	$(MAKE) --no-print-directory check-equivalence GRADE=1g6 BUILD=$(CI_GRADE_BUILD) NETLIST_STAGE=5_route

# The square's layout through the final stage, held to its identity record,
# with its floorplan check, early sign-off and equivalence
ci-square-route: eco-sources
	rm -rf $(CI_SQUARE_BUILD)
	mkdir -p $(CI_SQUARE_BUILD)
	$(MAKE) --no-print-directory gds GRADE=square BUILD=$(CI_SQUARE_BUILD) > $(CI_SQUARE_BUILD).route.log 2>&1 \
	  || (tail -40 $(CI_SQUARE_BUILD).route.log; exit 1)
	$(MAKE) --no-print-directory check-square-identity BUILD=$(CI_SQUARE_BUILD)
	$(MAKE) --no-print-directory check-floorplan check-scan-enable GRADE=square BUILD=$(CI_SQUARE_BUILD)
	$(MAKE) --no-print-directory early GRADE=square BUILD=$(CI_SQUARE_BUILD)
	$(MAKE) --no-print-directory check-equivalence GRADE=square BUILD=$(CI_SQUARE_BUILD) NETLIST_STAGE=5_route

# The revision made on the base that CI has just built, which must be
# release 1.1's, its result against release 1.2's, and its spares with the
# change
ci-eco:
	$(MAKE) --no-print-directory eco-only BUILD=$(CI_BUILD) > $(CI_BUILD).eco.log 2>&1 \
	  || (tail -40 $(CI_BUILD).eco.log; exit 1)
	grep 'BASE IDENTITY\|FLW-00[78]' $(CI_BUILD).eco.log
	scripts/base_identity $(ECO_RELEASED) $(CI_BUILD)/layout/results/asap7/mainmast_wsr/$(ECO_VARIANT)
	$(MAKE) --no-print-directory check-base-faults check-eco-spares check-eco-spares-faults BUILD=$(CI_BUILD)

# ----------------------------------------------------------------------------
# 1.6 GHz grade
# ----------------------------------------------------------------------------

# The grade's sources are revision 1's patched copy, so they are written
# first; the layout then starts from an empty flow variant of its own.
GRADE_RESULTS = $(FLOW_WORK)/results/asap7/mainmast_wsr/1g6

.PHONY: grade grade-signoff grade-checks grade-views check-grade-views grade-families check-grade-bench-faults \
  check-grade-function check-grade-trunks check-grade-identity check-grade-pack-faults \
  check-grade-function-faults

grade: eco-sources
	$(MAKE) --no-print-directory gds GRADE=1g6

# Bist-mode setup of the routed grade by Vt swaps (flow/eco_bist_1g6.tcl),
# once for each routing, on the routed database ahead of the final stage
.PHONY: grade-bist-eco
grade-bist-eco: $(GRADE_RESULTS)/5_route_bist_eco.log

$(GRADE_RESULTS)/5_route_bist_eco.log: $(GRADE_RESULTS)/5_3_fillcell.odb
	ODB_FILE=$(GRADE_RESULTS)/5_route.odb RESULTS_DIR=$(GRADE_RESULTS) FLOW_HOME=$(FLOW_HOME) \
	  $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) flow/eco_bist_1g6.tcl > $@.partial 2>&1 \
	  || { tail -20 $@.partial; exit 1; }
	mv $@.partial $@
	grep 'FLW-005' $@

# Sign-off of the grade with its own configuration, then its own checks
grade-signoff: grade macro-view
	signoff run signoff/mainmast_wsr_1g6.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory grade-checks

# The own checks on the grade's final layout: the four-state reset and the
# scan flush of its netlist, equivalence with its RTL and defines, the Vt
# share, the clock report, the collars, the spares and revision cells at
# revision 1, the routed design against the pending list, scan_en timed to
# every SE in shift, the function against revision 1's RTL, the trunks, the identity, the clock gate probe
# and the scripts that follow cells by name
grade-checks:
	$(MAKE) --no-print-directory GRADE=1g6 netlist
	tools/x_reset_check $(GRADE_RESULTS)/6_final.v
	$(MAKE) --no-print-directory GRADE=1g6 check-scan check-equivalence check-vt check-clock check-collar \
	  check-spares check-flow check-scan-enable
	$(MAKE) --no-print-directory check-grade-trunks check-grade-identity check-grade-gating check-grade-names \
	  check-grade-equivalence-faults check-grade-pack-faults check-grade-function check-grade-function-faults

# The grade's proof on a copy of its final netlist with one clone's enable
# tied high, which must fail
.PHONY: check-grade-equivalence-faults
check-grade-equivalence-faults: eco-sources
	FILE_LIST=$(ECO_FILELIST) SYNTH_DEFINES="$(ECO_DEFINES) WSR_GRADE_1G6" CLOCK_GATES=enables_cloned \
	  bash tests/equivalence/clone_fault.sh $(GRADE_RESULTS)/6_final.v

# The proof against revision 1's RTL on a copy of the final netlist with the
# enables of both clones of the settings bank gate tied high, which must fail
.PHONY: check-grade-function-faults
check-grade-function-faults: eco-sources
	$(GRADE_FUNCTION_JOB) bash tests/equivalence/clone_fault.sh $(GRADE_RESULTS)/6_final.v \
	  clock_gate_settings_av4,clock_gate_settings_av5

# The joining of packed arrays in the reference, on a small reference as it
# is and with a wrong depth, a wrong width, a part-select and a taken name
.PHONY: check-grade-pack-faults
check-grade-pack-faults:
	bash tests/equivalence/pack_faults.sh

# The scripts that follow cells by name, on copies of the grade's layout
# with a hold buffer or clone renamed, or a branch tap or clone removed
.PHONY: check-grade-names
check-grade-names:
	LAYOUT_EXE=$(LAYOUT_EXE) PYTHON_EXE=$(PYTHON_EXE) FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) \
	  tests/names/name_faults.sh $(GRADE_RESULTS)/6_final.odb

# The grade's layout against release 1.4's, as the base's against 1.1's.
# Release 1.3's grade is built from its own commit against eco/grade_1_3.txt.
GRADE_RELEASED = eco/grade_1_4.txt

check-grade-identity:
	scripts/base_identity $(GRADE_RELEASED) $(GRADE_RESULTS)

# The grade's final netlist against revision 1's RTL without the grade's
# define, so that its registers and their next states, and with them every
# cycle count, are release 1.2's. The two arrays that the grade packs are
# joined in the reference under their packed names, and the bank gates,
# which revision 1's RTL lacks, are written as the enables that they stand
# for, so that every register pairs by name; the proof runs unguided.
GRADE_PACKED_ARRAYS = u_config.queue_data:4x24 u_readout.skid_soft:6x128
GRADE_FUNCTION_JOB  = FILE_LIST=$(ECO_FILELIST) SYNTH_DEFINES="$(ECO_DEFINES)" CLOCK_GATES=enables_cloned \
  PACKED_ARRAYS="$(GRADE_PACKED_ARRAYS)" UNPAIRED_GATES=enables STAGES=none

check-grade-function: eco-sources
	$(GRADE_FUNCTION_JOB) CHECK_DIR=build/checks/equivalence_1g6_function \
	  tools/equivalence $(GRADE_RESULTS)/6_final.v

# Each routed clock trunk of the grade within 10% of its span. TRUNK_ODB
# names another database, such as release 1.2's revision, on which the
# check must fail.
TRUNK_ODB ?= $(GRADE_RESULTS)/6_final.odb

check-grade-trunks:
	ODB_FILE=$(TRUNK_ODB) TRUNK_LIMIT=1.10 $(LAYOUT_EXE) -exit -no_init scripts/clock_trunks.tcl \
	  > $(BUILD)/clock_trunks.log 2>&1; status=$$?; grep -v '^\[INFO\|^read /\|generated-by' $(BUILD)/clock_trunks.log; \
	  grep -q '^TRUNK CHECK PASS' $(BUILD)/clock_trunks.log && test $$status -eq 0

# The grade's views, checked as the base's are and held to release 1.1's
# LEF, whose pins, order and outline the grade keeps
grade-views:
	$(MAKE) --no-print-directory GRADE=1g6 views-only

check-grade-views:
	@test -f $(BUILD)/views/mainmast_wsr.lef || $(MAKE) --no-print-directory views-only
	@status=0; \
	$(MAKE) --no-print-directory GRADE=1g6 check-views || status=1; \
	scripts/check_lef $(BUILD)/views_1g6/mainmast_wsr.lef $(RESULTS)/6_final.def || status=1; \
	if diff -q $(BUILD)/views/mainmast_wsr.lef $(BUILD)/views_1g6/mainmast_wsr.lef; then \
	  echo "LEF equal to release 1.1's"; else echo "FAIL  LEF differs from release 1.1's"; status=1; fi; \
	if [ $$status -eq 0 ]; then echo "GRADE VIEWS CHECK PASS"; else echo "GRADE VIEWS CHECK FAIL"; fi; \
	exit $$status

# Typical-corner power of a stage of the grade's layout (the built tree by
# default), from the workload simulated on the netlist of that same stage.
# SPEF_FILE, if given, replaces the estimated wires.
STAGE          ?= 4_cts
POWER_ESTIMATE ?= $(BUILD)/power_estimate
POWER_STAGE     = $(abspath $(POWER_ESTIMATE))/$(STAGE)
POWER_SDC_SUFFIX ?= _1g6
POWER_BENCH_ENV  ?=

.PHONY: grade-power-estimate
grade-power-estimate: macro-view eco-sources
	test -f $(GRADE_RESULTS)/$(STAGE).odb
	rm -rf $(POWER_STAGE)
	mkdir -p $(POWER_STAGE)
	ODB_FILE=$(GRADE_RESULTS)/$(STAGE).odb VERILOG_FILE=$(POWER_STAGE)/$(STAGE).v \
	  $(LAYOUT_EXE) -exit -no_init $(FLOW_HOME)/scripts/write_verilog.tcl > $(POWER_STAGE)/netlist.log
	ACTIVITY_FOLDER=$(POWER_STAGE)/simulation $(POWER_BENCH_ENV) tools/power_activity $(POWER_STAGE)/$(STAGE).v $(POWER_STAGE)/workload.saif
	ODB_FILE=$(GRADE_RESULTS)/$(STAGE).odb ACTIVITY_FILE=$(POWER_STAGE)/workload.saif REPORT_FILE=$(POWER_STAGE)/power.txt \
	  SDC_SUFFIX=$(POWER_SDC_SUFFIX) MACRO_VIEW=$(abspath $(MACRO_VIEW)) FLOW_HOME=$(FLOW_HOME) $(if $(SPEF_FILE),SPEF_FILE=$(SPEF_FILE)) \
	  $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) scripts/power_estimate.tcl > $(POWER_STAGE)/power.log 2>&1; \
	  status=$$?; cat $(POWER_STAGE)/power.txt; \
	  test $$status -eq 0 && grep -q '^POWER ESTIMATE PASS' $(POWER_STAGE)/power.txt

# Failing endpoints of a sign-off run by path family, with the taps of
# their registers: FAMILY_RUN names the run's folder, FAMILY_ODB its
# database
FAMILY_RUN ?= build/signoff/mainmast_wsr_1g6
FAMILY_ODB ?= $(GRADE_RESULTS)/6_final.odb
FAMILY_OUT ?= $(BUILD)/families

grade-families:
	mkdir -p $(FAMILY_OUT)
	ODB_FILE=$(FAMILY_ODB) TAPS_FILE=$(FAMILY_OUT)/taps.csv \
	  $(LAYOUT_EXE) -exit -no_init scripts/clock_taps.tcl > $(FAMILY_OUT)/taps.log 2>&1 \
	  || { tail -5 $(FAMILY_OUT)/taps.log; exit 1; }
	scripts/path_families $(FAMILY_RUN)/timing $(FAMILY_OUT)/taps.csv $(FAMILY_OUT)/endpoints.csv $(FAMILY_OUT)/families.rst

# The bench's DISAGREE faults on the grade's sources: a copy of revision
# 1's sources whose file list opens with the grade's define, run at 625 ps
GRADE_SOURCES = build/eco/1g6

check-grade-bench-faults: eco-sources
	rm -rf $(GRADE_SOURCES)
	mkdir -p $(GRADE_SOURCES)
	cp -r $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $(ECO_SOURCES)/model $(ECO_SOURCES)/sim $(ECO_SOURCES)/tests $(GRADE_SOURCES)/
	echo '`define WSR_GRADE_1G6' > $(GRADE_SOURCES)/rtl/wsr_grade_1g6.svh
	(echo rtl/wsr_grade_1g6.svh; cat $(ECO_SOURCES)/rtl/files.f) > $(GRADE_SOURCES)/rtl/files.f
	BENCH_ARGS=+period_ns=0.625 bash tests/eco/bench_faults.sh $(GRADE_SOURCES)

# ----------------------------------------------------------------------------
# Square derivative
# ----------------------------------------------------------------------------

# Revision 1's patched sources with the bank gates, laid out anew in a
# square outline at 1.5 GHz, in a flow variant of its own
SQUARE_RESULTS  = $(FLOW_WORK)/results/asap7/mainmast_wsr/square
SQUARE_RELEASED = eco/square_1_5.txt

.PHONY: square square-signoff square-checks square-views check-square-views check-square-identity \
  check-square-gating check-square-function check-square-function-faults check-square-floorplan-faults \
  check-square-trunks square-power-estimate

square: eco-sources
	$(MAKE) --no-print-directory gds GRADE=square

# Hold repair of the routed square on its own extraction
# (flow/eco_hold_square.tcl), once for each routing, ahead of the final
# stage. The flow's extraction gave the worst hold path 3 ps more than
# sign-off's in run sq10, so the repair aims 4 ps past the square's aim of
# +6 ps, and keeps setup 20 ps past zero at the slow corner.
SQUARE_ECO_HOLD_MARGIN  = 10
SQUARE_ECO_SETUP_MARGIN = 20

.PHONY: square-hold-eco
square-hold-eco: $(SQUARE_RESULTS)/5_route_hold_eco.log

$(SQUARE_RESULTS)/5_route_hold_eco.log: $(SQUARE_RESULTS)/5_3_fillcell.odb
	ODB_FILE=$(SQUARE_RESULTS)/5_route.odb REPORT_DIR=$(SQUARE_RESULTS) FLOW_HOME=$(FLOW_HOME) \
	  DONT_USE_CELLS="$(DONT_USE)" ECO_HOLD_MARGIN=$(SQUARE_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(SQUARE_ECO_SETUP_MARGIN) \
	  $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) flow/eco_hold_square.tcl > $@.partial 2>&1 \
	  || { tail -20 $@.partial; exit 1; }
	mv $@.partial $@
	grep 'FLW-008[03]' $@

# Sign-off of the square with its own configuration, then its own checks
square-signoff: square macro-view
	signoff run signoff/mainmast_wsr_square.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory square-checks

# The own checks on the square's final layout: the four-state reset and the
# scan flush of its netlist, equivalence with its RTL and defines, the Vt
# share, the clock report, the collars, the spares and revision cells at
# revision 1, the floorplan with its square, the routed design against the
# pending list, scan_en timed to every SE in shift, the trunks, the function against revision 1's RTL with its
# fault, the clock gate probe and the views
square-checks:
	$(MAKE) --no-print-directory GRADE=square netlist
	tools/x_reset_check $(SQUARE_RESULTS)/6_final.v
	$(MAKE) --no-print-directory GRADE=square check-scan check-equivalence check-vt check-clock check-collar \
	  check-spares check-floorplan check-flow check-scan-enable
	$(MAKE) --no-print-directory check-square-trunks check-square-gating check-square-function \
	  check-square-function-faults check-square-floorplan-faults
	$(MAKE) --no-print-directory square-views check-square-views

# The square's layout against its release record
check-square-identity:
	scripts/base_identity $(SQUARE_RELEASED) $(SQUARE_RESULTS)

# Each routed clock trunk of the square within 10% of its span
check-square-trunks:
	$(MAKE) --no-print-directory check-grade-trunks TRUNK_ODB=$(SQUARE_RESULTS)/6_final.odb

# The clock gate probe on the square's sources with the bank gates, at
# 1.5 GHz, each bank gate held to its registers' load condition
SQUARE_GATING_ENV = GATING_SOURCES=$(ECO_SOURCES) GATING_DEFINES="WSR_METAL_REVISION=1 WSR_BANK_GATES" \
  GATING_ARGS="+cases=$(ECO_SOURCES)/tests/cases"

check-square-gating: eco-sources
	$(SQUARE_GATING_ENV) GATING_FOLDER=build/checks/gating_square tools/gating_sim $(ECO_FILELIST) $(GRADE_GATING_RUNS)

# The square's final netlist against revision 1's RTL without its define,
# as the grade's function proof, and on a copy with the enables of every
# clone of the settings bank gate tied high, which must fail
check-square-function: eco-sources
	$(GRADE_FUNCTION_JOB) CHECK_DIR=build/checks/equivalence_square_function \
	  tools/equivalence $(SQUARE_RESULTS)/6_final.v

check-square-function-faults: eco-sources
	clones=$$(grep -o 'clock_gate_settings_av[0-9a-z]*' $(SQUARE_RESULTS)/6_final.v | sort -u | paste -sd,); \
	  test -n "$$clones" || { echo "GATE CLONE CHECK FAIL: no clone of the settings gate"; exit 1; }; \
	  $(GRADE_FUNCTION_JOB) bash tests/equivalence/clone_fault.sh $(SQUARE_RESULTS)/6_final.v $$clones

# The floorplan check with the square's geometry on the 2:1 part's placed
# layout, which must fail on its outline
SQUARE_FLOORPLAN_FAULT = $(BUILD)/check_floorplan_square_fault.log

check-square-floorplan-faults:
	test -f $(RESULTS)/3_place.def || $(MAKE) --no-print-directory place
	DEF_FILE=$(RESULTS)/3_place.def FLOW_HOME=$(FLOW_HOME) FLOORPLAN_GEOMETRY=flow/floorplan_square.tcl MAX_ROUTING_LAYER=M7 \
	  $(PICTURE_EXE) -exit -no_init scripts/check_floorplan.tcl > $(SQUARE_FLOORPLAN_FAULT) 2>&1; \
	  status=$$?; grep '^FAIL  die\|^outline\|^FLOORPLAN' $(SQUARE_FLOORPLAN_FAULT); \
	  if [ $$status -ne 0 ] && grep -q '^FAIL  die [0-9.]* x [0-9.]* um is no square' $(SQUARE_FLOORPLAN_FAULT); then \
	    echo "FLOORPLAN FAULT two_to_one SEEN"; else echo "FLOORPLAN FAULT two_to_one MISSED"; exit 1; fi

# The square's views, checked as the base's are, with its own LEF
square-views:
	$(MAKE) --no-print-directory GRADE=square views-only

check-square-views:
	$(MAKE) --no-print-directory GRADE=square check-views

# Typical-corner power of a stage of the square's layout, as the grade's
square-power-estimate:
	$(MAKE) --no-print-directory grade-power-estimate GRADE_RESULTS=$(SQUARE_RESULTS) POWER_SDC_SUFFIX= \
	  POWER_BENCH_ENV='BENCH_DEFINES="WSR_METAL_REVISION=1 WSR_BANK_GATES" PERIOD_NS=0.6667'

cases:
	python3 tests/gen_cases.py

bench:
	bash tests/run_bench.sh

clean:
	rm -rf $(BUILD)
