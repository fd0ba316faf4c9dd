FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

# RTL AND BENCH OF RELEASE 1.6
# The RTL and the bench are frozen. The design is the frozen RTL with the
# patches below, applied to a copy in build/eco/rtl, and the bench is the
# frozen bench with eco/tb.patch and eco/tb_release.patch, in build/eco/tb:
#   eco/rtl.patch            register-file clock gates (ECO 1, release 1.4)
#   eco/handshake.patch      register handshake against the AHB reset (release 1.5)
#   eco/reset_release.patch  release of the request flops after the AHB reset (release 1.6)
#   eco/tb_release.patch     bench: late request sample after a one-edge AHB reset (release 1.6)
ECO_RTL     := build/eco/rtl
ECO_TB      := build/eco/tb
RTL_PATCHES := eco/rtl.patch eco/handshake.patch eco/reset_release.patch
TB_PATCHES  := eco/tb.patch eco/tb_release.patch
FROZEN_RTL  := $(sort $(wildcard rtl/*.sv))
FROZEN_TB   := $(sort $(wildcard tb/*.sv))
RTL_DIR     ?= $(ECO_RTL)

BUILD   ?= build/flow
FLOW    := $(BUILD)/sca
HASHES  := $(BUILD)/hash
ORFS_WORK := $(CURDIR)/$(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/sca/base
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/sca/base

# The platform sets DONT_USE_CELLS itself, so the list is given on make's
# command line. DFFHQx4 has no scan twin, and the scan stage swaps DFFHQN only.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# 1 lets synthesis choose which registers keep their inverted value in the
# flop (flow/synth.tcl, flow/dff_map.v, flow/flop_polarity.py; run
# polarity-1 in runs/flop-inverters.rst). It is 0, since the comparison with
# the RTL does not pass with it.
FLOP_POLARITY ?= 0
SETTINGS_synth = $(FLOP_POLARITY)

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
  SCA_RTL=$(abspath $(RTL_DIR)) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" \
  FLOP_POLARITY=$(FLOP_POLARITY)

RTL := $(sort $(addprefix $(RTL_DIR)/,$(notdir $(FROZEN_RTL)) sca_macro_clock_gate.sv))
hash = $(addprefix $(HASHES)/,$(addsuffix .md5,$(1)))

$(ECO_RTL)/sca.sv: $(call hash,$(FROZEN_RTL) $(RTL_PATCHES))
	rm -rf $(ECO_RTL) && mkdir -p $(ECO_RTL)
	cp $(FROZEN_RTL) $(ECO_RTL)/
	for patch in $(RTL_PATCHES); do patch -s -p1 -d $(dir $(ECO_RTL)) < $$patch || exit 1; done

$(filter-out $(ECO_RTL)/sca.sv,$(addprefix $(ECO_RTL)/,$(notdir $(FROZEN_RTL)) sca_macro_clock_gate.sv)): $(ECO_RTL)/sca.sv ;

$(ECO_TB)/sca_tb.sv: $(call hash,$(FROZEN_TB) $(TB_PATCHES))
	rm -rf $(ECO_TB) && mkdir -p $(ECO_TB)
	cp $(FROZEN_TB) $(ECO_TB)/
	for patch in $(TB_PATCHES); do patch -s -p1 -d $(dir $(ECO_TB)) < $$patch || exit 1; done

.PHONY: eco-rtl eco-tb
eco-rtl: $(ECO_RTL)/sca.sv
eco-tb: $(ECO_TB)/sca_tb.sv

.PHONY: all synth floorplan pdn scan place check image test clean FORCE
all: place

# LANDING TEST
# The model, the bench with coverage and mutants, the flow through placement
# and its checks, and the own simulations. .ci/run calls this target.
test:
	NUM_CORES=$(NUM_CORES) bash flow/test.sh

# CONTENT STAMPS
# A stage reruns when the content of an input changes, not its time stamp.
# Settings given on make's command line are stamped by their values.
$(HASHES)/%.md5: % FORCE
	@mkdir -p $(dir $@)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

$(HASHES)/%.settings: FORCE
	@mkdir -p $(dir $@)
	@echo '$(SETTINGS_$*)' | cmp -s - $@ || echo '$(SETTINGS_$*)' > $@

# SETTINGS FOR OWN STAGES
# Kit files come from the platform as ORFS resolves it for flow/config.mk.
include flow/settings.mk
SDC_FUNC  ?= flow/sca_func.sdc
SDC_SHIFT ?= flow/sca_shift.sdc
STAGE_VARS := PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES TAP_CELL_NAME

$(FLOW)/stage.env: $(call hash,flow/config.mk)
	@mkdir -p $(FLOW)
	$(ORFS) $(addprefix print-,$(STAGE_VARS)) | sed -n 's/^\([A-Z_]*\): *\(.*\)/\1="\2"/p' > $@

STAGE_ENV = set -a && . ./$(FLOW)/stage.env && set +a && env NUM_CORES=$(NUM_CORES) DONT_USE="$(DONT_USE)" \
  FLOW_DIR=$(FLOW) FLOW_SCRIPTS=flow SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT)

OPENROAD = /usr/bin/time -f '$(1) %e s' -a -o $(FLOW)/times.txt \
  openroad -exit -no_init -threads $(NUM_CORES) -log $(FLOW)/logs/$(1).log

# SYNTHESIS
$(FLOW)/1_synth.v: $(call hash,$(RTL) flow/config.mk flow/synth.tcl flow/dff_map.v flow/flop_polarity.py) \
  $(HASHES)/synth.settings
	@mkdir -p $(FLOW)/logs $(FLOW)/reports
	$(ORFS) clean_synth
	/usr/bin/time -f 'synth %e s' -a -o $(FLOW)/times.txt $(ORFS) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_REPORTS)/synth_stat.txt $(FLOW)/reports/synth_stat.txt
	$(if $(filter 1,$(FLOP_POLARITY)),cp $(ORFS_RESULTS)/flop_polarity.txt $(FLOW)/reports/flop_polarity.txt)
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

synth: $(FLOW)/1_synth.v

# FLOORPLAN
$(FLOW)/2_floorplan.odb: $(call hash,$(FLOW)/stage.env $(FLOW)/1_synth.v flow/floorplan.tcl flow/load.tcl flow/settings.mk)
	$(STAGE_ENV) SYNTH_NETLIST=$(FLOW)/1_synth.v $(call OPENROAD,2_floorplan) flow/floorplan.tcl

floorplan: $(FLOW)/2_floorplan.odb

# POWER GRID
$(FLOW)/3_pdn.odb: $(call hash,$(FLOW)/stage.env $(FLOW)/2_floorplan.odb flow/pdn.tcl flow/load.tcl)
	$(STAGE_ENV) $(call OPENROAD,3_pdn) flow/pdn.tcl

pdn: $(FLOW)/3_pdn.odb

# SCAN
$(FLOW)/4_scan.odb: $(call hash,$(FLOW)/stage.env $(FLOW)/3_pdn.odb flow/scan.tcl flow/bus_place.tcl flow/load.tcl flow/settings.mk)
	$(STAGE_ENV) $(call OPENROAD,4_scan) flow/scan.tcl

scan: $(FLOW)/4_scan.odb

# The scan stage writes the chain file beside its database.
$(FLOW)/scan_chains.txt: $(FLOW)/4_scan.odb ;

# PLACEMENT
$(FLOW)/5_place.odb: $(call hash,$(FLOW)/stage.env $(FLOW)/4_scan.odb flow/place.tcl flow/bus_place.tcl flow/load.tcl flow/sca_func.sdc flow/settings.mk)
	$(STAGE_ENV) $(call OPENROAD,5_place) flow/place.tcl

place: $(FLOW)/5_place.odb

# SETTINGS FOR CLOCK TREE, ROUTING AND GDS
ROUTE_VARS := BC_NLDM_LIB_FILES TC_NLDM_LIB_FILES ADDITIONAL_LIBS FILL_CELLS GDS_FILES KLAYOUT_TECH_FILE

$(FLOW)/route.env: $(call hash,flow/config.mk)
	@mkdir -p $(FLOW)
	$(ORFS) $(addprefix print-,$(ROUTE_VARS)) | sed -n 's/^\([A-Z_]*\): *\(.*\)/\1="\2"/p' > $@

ROUTE_ENV = set -a && . ./$(FLOW)/route.env && set +a && $(STAGE_ENV)

.PHONY: cts groute route eco eco-last final gds

# CLOCK TREE
$(FLOW)/6_cts.odb: $(call hash,$(FLOW)/stage.env $(FLOW)/route.env $(FLOW)/5_place.odb $(FLOW)/scan_chains.txt flow/cts.tcl flow/clock_rehang.tcl flow/scan_order.tcl flow/corners.tcl flow/legalize.tcl flow/sca_func.sdc flow/settings.mk)
	$(ROUTE_ENV) $(call OPENROAD,6_cts) flow/cts.tcl

cts: $(FLOW)/6_cts.odb

# GLOBAL ROUTE AND REPAIR
# Repair at global route aims above zero by the difference between the
# estimate and the extraction measured on the routed layout.
SETUP_MARGIN ?= 30
HOLD_MARGIN  ?= 7
SETTINGS_groute = $(SETUP_MARGIN) $(HOLD_MARGIN)

$(FLOW)/7_groute.odb: $(call hash,$(FLOW)/stage.env $(FLOW)/route.env $(FLOW)/6_cts.odb flow/groute.tcl flow/corners.tcl flow/legalize.tcl flow/sca_func.sdc flow/settings.mk) \
  $(HASHES)/groute.settings
	$(ROUTE_ENV) SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) $(call OPENROAD,7_groute) flow/groute.tcl

groute: $(FLOW)/7_groute.odb

# DETAILED ROUTE
ROUTE_CORES ?= $(NUM_CORES)
# Empty for a full route; a number ends the router after that many passes.
ROUTE_END_ITER ?=

$(FLOW)/7_route.odb: $(call hash,$(FLOW)/stage.env $(FLOW)/7_groute.odb flow/route.tcl)
	$(STAGE_ENV) NUM_CORES=$(ROUTE_CORES) ROUTE_END_ITER=$(ROUTE_END_ITER) /usr/bin/time -f '7_route %e s' -a -o $(FLOW)/times.txt \
	  openroad -exit -no_init -threads $(ROUTE_CORES) -log $(FLOW)/logs/7_route.log flow/route.tcl

route: $(FLOW)/7_route.odb

# POST-ROUTE ECO
# Repair on extracted parasitics: Vt swaps first (flow/eco_swap.tcl), which
# keep every wire, then Vt swaps, buffers and sizing where a check still fails
# (flow/eco.tcl), then, where a cell changed its footprint or place, a
# detailed route of the nets on the changed cells, which keeps every other
# wire (flow/eco_route.sh). The margins
# cover the change that the new wires bring; the clock margin is under
# sign-off's 60 ps clock-pin slew at TT.
ECO_SETUP_MARGIN ?= 3
ECO_HOLD_MARGIN  ?= 3
ECO_CLOCK_SLEW_MARGIN ?= 3
ECO_VT_SETUP_MARGIN ?= 10
# SLVT data cells with at least this setup slack (ps, every corner) become
# LVT in the swap session (flow/eco_swap.tcl, Vt recovery).
ECO_VT_RECOVERY_SLACK ?= 40
# Under the specification's 40 ps for port registers, read at SS with the
# 5% derate.
ECO_PORT_MARGIN ?= 3
SETTINGS_eco = $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_CLOCK_SLEW_MARGIN) $(ECO_VT_SETUP_MARGIN) \
  $(ECO_PORT_MARGIN) $(ECO_VT_RECOVERY_SLACK)

$(FLOW)/7_route.spef: $(call hash,$(FLOW)/stage.env $(FLOW)/7_route.odb flow/extract.tcl)
	$(STAGE_ENV) EXTRACT_DB=$(FLOW)/7_route.odb EXTRACT_SPEF=$@ $(call OPENROAD,7_extract) flow/extract.tcl

$(FLOW)/7_eco.odb: $(call hash,$(FLOW)/stage.env $(FLOW)/route.env $(FLOW)/7_route.odb $(FLOW)/7_route.spef flow/eco_load.tcl flow/eco_swap.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_route_held.py flow/eco_route_check.py flow/eco_route.sh flow/compare_wires.py flow/corners.tcl flow/legalize.tcl flow/sca_func.sdc) \
  $(HASHES)/eco.settings
	$(ROUTE_ENV) NUM_CORES=$(ROUTE_CORES) ECO_INPUT=7_route.odb ECO_CLOCK_SLEW_MARGIN=$(ECO_CLOCK_SLEW_MARGIN) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_PORT_MARGIN=$(ECO_PORT_MARGIN) \
	  ECO_VT_SETUP_MARGIN=$(ECO_VT_SETUP_MARGIN) ECO_VT_RECOVERY_SLACK=$(ECO_VT_RECOVERY_SLACK) \
	  /usr/bin/time -f '7_eco_swap %e s' -a -o $(FLOW)/times.txt \
	  openroad -exit -no_init -threads $(ROUTE_CORES) -log $(FLOW)/logs/7_eco_swap.log flow/eco_swap.tcl
	$(ROUTE_ENV) NUM_CORES=$(ROUTE_CORES) ECO_INPUT=7_eco_swap.odb ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_CLOCK_SLEW_MARGIN=$(ECO_CLOCK_SLEW_MARGIN) /usr/bin/time -f '7_eco %e s' -a -o $(FLOW)/times.txt \
	  openroad -exit -no_init -threads $(ROUTE_CORES) -log $(FLOW)/logs/7_eco.log flow/eco.tcl
	$(ROUTE_ENV) NUM_CORES=$(ROUTE_CORES) /usr/bin/time -f '7_eco_route %e s' -a -o $(FLOW)/times.txt \
	  bash flow/eco_route.sh

eco: $(FLOW)/7_eco.odb

# LAST ROUND
# The second route moves what the ECO's sessions judged on the first route's
# parasitics: on release 1.1, the tree buffer that the repair session moved
# took its sinks' clock 15 ps earlier at FF and left one scan path 1.9 ps
# short of hold. The ECO therefore runs once more on its own routed database
# with its own extraction: the swap session, then the repair session where a
# check is still under its margin, and the route of the nets that it changed.
# The sessions read their database and parasitics by fixed names in their
# folder, which here is a folder of its own.
$(FLOW)/7_eco.spef: $(call hash,$(FLOW)/stage.env $(FLOW)/7_eco.odb flow/extract.tcl)
	$(STAGE_ENV) EXTRACT_DB=$(FLOW)/7_eco.odb EXTRACT_SPEF=$@ $(call OPENROAD,7_eco_extract) flow/extract.tcl

ECO_LAST_ENV = $(ROUTE_ENV) NUM_CORES=$(ROUTE_CORES) FLOW_DIR=$(FLOW)/eco_last \
  ECO_CLOCK_SLEW_MARGIN=$(ECO_CLOCK_SLEW_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_PORT_MARGIN=$(ECO_PORT_MARGIN) ECO_VT_SETUP_MARGIN=$(ECO_VT_SETUP_MARGIN) \
  ECO_VT_RECOVERY_SLACK=$(ECO_VT_RECOVERY_SLACK)

$(FLOW)/7_eco_last.odb: $(call hash,$(FLOW)/stage.env $(FLOW)/route.env $(FLOW)/7_eco.odb $(FLOW)/7_eco.spef flow/eco_load.tcl flow/eco_swap.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_route_held.py flow/eco_route_check.py flow/eco_route.sh flow/compare_wires.py flow/corners.tcl flow/legalize.tcl flow/sca_func.sdc) \
  $(HASHES)/eco.settings
	rm -rf $(FLOW)/eco_last && mkdir -p $(FLOW)/eco_last/reports $(FLOW)/eco_last/logs
	ln -s ../7_eco.odb $(FLOW)/eco_last/7_eco_input.odb
	ln -s ../7_eco.spef $(FLOW)/eco_last/7_route.spef
	$(ECO_LAST_ENV) ECO_INPUT=7_eco_input.odb /usr/bin/time -f '7_eco_last_swap %e s' -a -o $(FLOW)/times.txt \
	  openroad -exit -no_init -threads $(ROUTE_CORES) -log $(FLOW)/logs/7_eco_last.log flow/eco_swap.tcl
	$(ECO_LAST_ENV) ECO_INPUT=7_eco_swap.odb /usr/bin/time -f '7_eco_last_repair %e s' -a -o $(FLOW)/times.txt \
	  openroad -exit -no_init -threads $(ROUTE_CORES) -log $(FLOW)/logs/7_eco_last_repair.log flow/eco.tcl
	$(ECO_LAST_ENV) /usr/bin/time -f '7_eco_last_route %e s' -a -o $(FLOW)/times.txt \
	  bash flow/eco_route.sh
	cp $(FLOW)/eco_last/reports/7_eco.txt $(FLOW)/reports/7_eco_last.txt
	mv $(FLOW)/eco_last/7_eco.odb $@

eco-last: $(FLOW)/7_eco_last.odb

# FILL
$(FLOW)/8_final.odb: $(call hash,$(FLOW)/stage.env $(FLOW)/route.env $(FLOW)/7_eco_last.odb flow/finish.tcl flow/corners.tcl flow/sca_func.sdc)
	$(ROUTE_ENV) $(call OPENROAD,8_final) flow/finish.tcl

$(FLOW)/8_final.def $(FLOW)/8_final.spef: $(FLOW)/8_final.odb

final: $(FLOW)/8_final.odb

# GDS
# KLayout reads the LEF paths in its technology file from the folder of the
# DEF, so the file is written there. The kit ships no layout for the
# register file, which stays an empty cell.
$(FLOW)/klayout.lyt: $(call hash,$(FLOW)/stage.env $(FLOW)/route.env)
	set -a && . ./$(FLOW)/stage.env && . ./$(FLOW)/route.env && set +a && \
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $$KLAYOUT_TECH_FILE --output $@ \
	  --lef-files $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS --reference-dir $(FLOW)

# The DEF has no recipe of its own, so make does not read its date again
# after the final stage writes it; the GDS follows the final database too.
STREAM_GDS = set -a && . ./$(FLOW)/route.env && set +a && GDS_ALLOW_EMPTY=fakeregfile_64x64 \
	/usr/bin/time -f '$(2) %e s' -a -o $(FLOW)/times.txt \
	klayout -zz -rd design_name=sca -rd in_def=$(1)/8_final.def -rd in_files="$$GDS_FILES" \
	  -rd seal_file= -rd out_file=$(1)/8_final.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(1)/logs/8_gds.log 2>&1 || { tail -20 $(1)/logs/8_gds.log; exit 1; }

$(FLOW)/8_final.gds: $(FLOW)/8_final.odb $(FLOW)/8_final.def $(FLOW)/klayout.lyt
	$(call STREAM_GDS,$(FLOW),8_gds)

gds: $(FLOW)/8_final.gds

# ECO 1 (release 1.4)
# Release 1.4 was release 1.3's layout with the register-file clock gates
# made as a functional ECO (flow/eco1_gates.tcl, signoff/sca_eco1.toml). Its
# make targets run at commit 4809821. Release 1.5 takes the gates from
# eco/rtl.patch through the whole flow, so the ECO's scripts are no longer
# part of the build.

# OWN REPORTS
# These read the final database as it stands and never rebuild it. FINAL
# names the folder of the final database.
FINAL ?= $(FLOW)

.PHONY: loops design-report macro-clock

loops:
	$(ROUTE_ENV) REPORT_DB=$(FINAL)/8_final.odb REPORT_SPEF=$(FINAL)/8_final.spef REPORT_DIR=$(FINAL)/reports \
	  $(call OPENROAD,report_loops) flow/report_loops.tcl

design-report:
	$(ROUTE_ENV) REPORT_DB=$(FINAL)/8_final.odb REPORT_SPEF=$(FINAL)/8_final.spef REPORT_DIR=$(FINAL)/reports REPORT_CORNER=slow \
	  $(call OPENROAD,report_design_slow) flow/report_design.tcl
	$(ROUTE_ENV) REPORT_DB=$(FINAL)/8_final.odb REPORT_SPEF=$(FINAL)/8_final.spef REPORT_DIR=$(FINAL)/reports REPORT_CORNER=fast \
	  $(call OPENROAD,report_design_fast) flow/report_design.tcl

# The lead of each register file's clock pins over its bank's flops, their
# slew and the hold at the macro inputs, at SS and FF.
macro-clock:
	$(ROUTE_ENV) REPORT_DB=$(FINAL)/8_final.odb REPORT_SPEF=$(FINAL)/8_final.spef REPORT_DIR=$(FINAL)/reports REPORT_CORNER=slow \
	  $(call OPENROAD,report_macro_clock_slow) flow/report_macro_clock.tcl
	$(ROUTE_ENV) REPORT_DB=$(FINAL)/8_final.odb REPORT_SPEF=$(FINAL)/8_final.spef REPORT_DIR=$(FINAL)/reports REPORT_CORNER=fast \
	  $(call OPENROAD,report_macro_clock_fast) flow/report_macro_clock.tcl

# CELLS AND POWER BY CLASS
# Every instance of the final database with its class (flow/report_classes.tcl),
# and the cells, area and power by class and flavor, from the per-instance
# power of the sign-off run in SIGNOFF_DIR (flow/power_breakdown.py). These
# read the database and the sign-off folder as they stand.
CLASSES_DB  ?= $(FINAL)/8_final.odb
CLASSES     ?= $(BUILD)/classes.csv
SIGNOFF_DIR ?= build/signoff/sca

.PHONY: classes power-breakdown
classes:
	REPORT_DB=$(CLASSES_DB) REPORT_CSV=$(CLASSES) openroad -exit -no_init flow/report_classes.tcl

power-breakdown: classes
	python3 flow/power_breakdown.py $(CLASSES) $(SIGNOFF_DIR)/power/instances.tsv $(SIGNOFF_DIR)/report.json

# HOLD BUFFERS
# Where the hold buffers of the tree stage and of the final layout sit, by
# unit, pin, clock branch and skew.
.PHONY: hold-report
hold-report:
	$(ROUTE_ENV) REPORT_DB=$(FLOW)/6_cts.odb REPORT_DIR=$(FLOW)/reports/hold_cts \
	  $(call OPENROAD,report_hold_cts) flow/report_hold_buffers.tcl
	$(ROUTE_ENV) REPORT_DB=$(FINAL)/8_final.odb REPORT_SPEF=$(FINAL)/8_final.spef REPORT_DIR=$(FINAL)/reports/hold_final \
	  $(call OPENROAD,report_hold_final) flow/report_hold_buffers.tcl

# HAND-OFF VIEWS
# Each view of the final database comes from its own session, and each timing
# model from a session with its own corner's libraries only. The models are
# written from the hand-off SDC, so the SDC sessions come first. The GDS and
# the SPEF are copies.
VIEW_DIR ?= $(FINAL)/views
VIEW_ENV = $(ROUTE_ENV) VIEW_DB=$(FINAL)/8_final.odb VIEW_SPEF=$(FINAL)/8_final.spef VIEW_DIR=$(VIEW_DIR)

.PHONY: views views-check
views: $(FINAL)/8_final.gds
	$(VIEW_ENV) VIEW=lef $(call OPENROAD,views_lef) flow/views.tcl
	$(VIEW_ENV) VIEW=netlist $(call OPENROAD,views_netlist) flow/views.tcl
	$(VIEW_ENV) VIEW=sdc VIEW_MODE=func $(call OPENROAD,views_sdc_func) flow/views.tcl
	$(VIEW_ENV) VIEW=sdc VIEW_MODE=shift $(call OPENROAD,views_sdc_shift) flow/views.tcl
	$(VIEW_ENV) VIEW=liberty VIEW_CORNER=slow $(call OPENROAD,views_slow) flow/views.tcl
	$(VIEW_ENV) VIEW=liberty VIEW_CORNER=typical $(call OPENROAD,views_typical) flow/views.tcl
	$(VIEW_ENV) VIEW=liberty VIEW_CORNER=fast $(call OPENROAD,views_fast) flow/views.tcl
	cp $(FINAL)/8_final.spef $(VIEW_DIR)/sca.spef
	cp $(FINAL)/8_final.gds $(VIEW_DIR)/sca.gds

# READ-BACK OF THE VIEWS
# This reads the views as they stand and never rebuilds them.
views-check:
	$(ROUTE_ENV) $${PYTHON_EXE:-python3} flow/check_views.py --views $(VIEW_DIR)

# SIGN-OFF
# Everything from a clean checkout to GDS, then the command and the own
# checks on the final layout. It takes hours and runs outside CI.
.PHONY: signoff
signoff: gds eco-rtl eco-tb
	BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) bash flow/signoff.sh

# CHECKS
# These read the placed database as it stands and never rebuild it.
check:
	$(STAGE_ENV) CHECK_MODE=func $(call OPENROAD,check_func) flow/check_placed.tcl
	$(STAGE_ENV) CHECK_MODE=shift $(call OPENROAD,check_shift) flow/check_placed.tcl
	$(STAGE_ENV) CHECK_DESIGN=$(FLOW)/5_place.odb $(call OPENROAD,check_floorplan) flow/check_floorplan.tcl

# LAYOUT PICTURES
IMAGE_DB      ?= $(FLOW)/5_place.odb
IMAGE         ?= $(BUILD)/sca_place.png
DENSITY_IMAGE ?= $(BUILD)/sca_density.png

image:
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(IMAGE_DB) IMAGE=$(IMAGE) DENSITY_IMAGE=$(DENSITY_IMAGE) \
	  openroad -no_init -no_splash -exit flow/image.tcl

# DOWNLINK BUS SIMULATION AT SS
# Icarus runs the final netlist with the SDF that OpenSTA writes at SS from
# the final SPEF, with delays on the bus cone only. This reads the final
# database as it stands and never rebuilds it.
BUS_SDF_DIR ?= build/bus_sim_sdf

.PHONY: bus-sim-sdf
bus-sim-sdf:
	$(STAGE_ENV) python3 flow/bus_sim_sdf.py --database $(FINAL)/8_final.odb --spef $(FINAL)/8_final.spef \
	  --work $(BUS_SDF_DIR)

# UNIT MAP
# A README-size picture of the unit regions, macro columns and pin edges. It
# reads the database as it stands and never rebuilds it.
UNIT_DB   ?= $(FINAL)/8_final.odb
UNIT_DUMP ?= $(BUILD)/unit_map.csv
UNIT_MAP  ?= $(BUILD)/unit_map.png

.PHONY: unit-map
unit-map:
	$(STAGE_ENV) UNIT_DB=$(UNIT_DB) UNIT_DUMP=$(UNIT_DUMP) openroad -no_init -no_splash -exit flow/unit_map.tcl
	python3 flow/unit_map.py $(UNIT_DUMP) $(UNIT_MAP)

clean:
	rm -rf $(BUILD)

# FOUR-STATE RESET SIMULATION
# Icarus notes on the kit's specify blocks and on constant selects go to a log,
# which is printed only when the compile fails.
RESET_SIM_DIR ?= build/reset_sim
DESIGN_JSON   ?= design.json
RESET_SIM_CELLS ?= eco/sim_cells.sv
RESET_SIM_RTL = $(patsubst rtl/%,$(RTL_DIR)/%,$(shell python3 -c 'import json; print(*json.load(open("$(DESIGN_JSON)"))["files"])'))
KIT_SEQ_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: reset-sim
reset-sim: $(ECO_RTL)/sca.sv
	@mkdir -p $(RESET_SIM_DIR)
	iverilog -g2012 -s sca_reset_tb -o $(RESET_SIM_DIR)/sca_reset_tb.vvp tb/sca_reset_tb.sv $(RESET_SIM_RTL) \
	  sim/fakeregfile_64x64.sv $(RESET_SIM_CELLS) $(KIT_SEQ_MODEL) 2> $(RESET_SIM_DIR)/iverilog.log || { cat $(RESET_SIM_DIR)/iverilog.log; exit 1; }
	timeout 600 vvp -n $(RESET_SIM_DIR)/sca_reset_tb.vvp

# SCAN SHIFT SIMULATION
# This reads the placed database, or the one that SCAN_DATABASE names, as it
# stands and never rebuilds it.
SCAN_SIM_DIR  ?= build/scan_sim
SCAN_DATABASE ?= 5_place
SCAN_DB       ?= $(FLOW)/$(SCAN_DATABASE).odb
# The scan stage writes the chains; the tree stage orders them again
# (scan_chains_cts.txt), which databases from the tree stage on carry.
SCAN_CHAINS   ?= $(FLOW)/scan_chains.txt

.PHONY: scan-sim
scan-sim:
	$(STAGE_ENV) python3 flow/scan_sim.py --chains $(SCAN_CHAINS) --database $(SCAN_DB) \
	  --work $(SCAN_SIM_DIR)

# DOWNLINK BUS SIMULATION
# This reads the final database as it stands and never rebuilds it.
BUS_SIM_DIR ?= build/bus_sim

.PHONY: bus-sim
bus-sim:
	$(STAGE_ENV) python3 flow/bus_sim.py --database $(FINAL)/8_final.odb --work $(BUS_SIM_DIR)
