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
RESULTS       = $(FLOW_WORK)/results/asap7/mainmast_wsr/base
THREADS       = 8

FLOW_HOME    ?= /opt/orfs/flow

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
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(THREADS) \
  OPENROAD_EXE=$(LAYOUT_EXE) \
  DONT_USE_CELLS="$(DONT_USE)" \
  FLOW_SDC=$(abspath constraints/flow.sdc) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# A DEF of each stage, for sign-off and pictures
define write_def
	ODB_FILE=$(RESULTS)/$(1).odb DEF_FILE=$(RESULTS)/$(1).def \
	  $(LAYOUT_EXE) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl > $(RESULTS)/$(1).def.log
endef

.PHONY: units synth floorplan place cts route gds signoff early check-floorplan timing picture ci ci-signoff ci-place ci-early ci-floorplan cases bench clean

synth: $(SYNTH_DIR)/mainmast_wsr.v
	mkdir -p $(RESULTS)
	cp -p $(SYNTH_DIR)/mainmast_wsr.v $(RESULTS)/1_2_yosys.v
	echo "source $(abspath constraints/flow.sdc)" > $(RESULTS)/1_2_yosys.sdc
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
	$(call write_def,5_route)

gds: route
	$(FLOW) finish
	$(call write_def,6_final)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

early: place
	signoff run signoff/mainmast_wsr.toml --early $(RESULTS)/3_place.def

# The placed design against the floorplan and scan targets, with the top
# routing layer that the flow takes
check-floorplan: place
	DEF_FILE=$(RESULTS)/3_place.def FLOW_HOME=$(FLOW_HOME) \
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

# Placement picture, small enough for the repository
picture: place
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(RESULTS)/3_place.def IMAGE_FILE=$(BUILD)/placement.png \
	  FLOW_HOME=$(FLOW_HOME) $(PICTURE_EXE) -exit -no_init flow/picture.tcl > $(BUILD)/picture.log 2>&1

signoff: gds
	signoff run signoff/mainmast_wsr.toml

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Every step runs, and the verdict counts them. The layout starts from a
# clean folder of its own.
CI_BUILD = build/ci
CI_STEPS = ci-signoff ci-place ci-early ci-floorplan

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "PASS  $$step"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$step"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-signoff:
	signoff run signoff/mainmast_wsr.toml --only lock,design,bench,mutants

ci-place:
	rm -rf $(CI_BUILD)
	$(MAKE) --no-print-directory place BUILD=$(CI_BUILD) > $(CI_BUILD).place.log 2>&1 \
	  || (tail -40 $(CI_BUILD).place.log; exit 1)

ci-early:
	$(MAKE) --no-print-directory early BUILD=$(CI_BUILD)

ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan BUILD=$(CI_BUILD)

cases:
	python3 tests/gen_cases.py

bench:
	bash tests/run_bench.sh

clean:
	rm -rf $(BUILD)
