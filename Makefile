SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:

# thread count for every tool, part of each stage's inputs
THREADS ?= 8
# the clock tree and routing stages count their threads apart, so that they
# can run on fewer cores without rebuilding the placed stages
ROUTE_THREADS ?= $(THREADS)
# the top's clock tree and routing on their own count, so that the top can
# route on fewer cores beside the partition's detailed route
TOP_ROUTE_THREADS ?= $(ROUTE_THREADS)

BUILD := build
PART := $(BUILD)/khiva_part
TOP := $(BUILD)/khiva_oc

# source lists as the sign-off configuration states them
rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
PART_RTL := $(call rtl_files,designs/khiva_part.json)
TOP_RTL := $(call rtl_files,design.json)
PART_SDC := constraints/khiva_part.func.sdc
TOP_SDC := constraints/khiva_oc.func.sdc
PART_CONSTRAINTS := $(wildcard constraints/khiva_part.*.sdc)
TOP_CONSTRAINTS := $(wildcard constraints/khiva_oc.*.sdc)
COMMON := flow/platform.tcl flow/open.tcl flow/report.tcl

export THREADS
export QT_QPA_PLATFORM := offscreen

OPENROAD := openroad -no_init -exit
YOSYS := yosys

.PHONY: place part-place top-place part-gpl part-abstract synth top-synth clean-part clean-top FORCE
.PHONY: part-cts part-route part-eco part-fix part-final top-cts top-route top-eco top-fix top-final top-database

place: part-place top-place
part-gpl: $(PART)/3_gpl.odb
part-place: $(PART)/6_dpl.odb
part-abstract: $(PART)/abstract/khiva_part.lef
top-place: $(TOP)/6_dpl.odb
synth: $(PART)/1_synth.v $(TOP)/1_synth.v
part-cts: $(PART)/7_cts.odb
part-route: $(PART)/9_drt.odb
part-eco: $(PART)/9_eco.odb
part-fix: $(PART)/9_fix.odb
part-final: $(PART)/6_final.gds
top-synth: $(TOP)/1_synth.v
top-cts: $(TOP)/7_cts.odb
top-route: $(TOP)/9_drt.odb
top-eco: $(TOP)/9_eco.odb
top-fix: $(TOP)/9_fix.odb
top-final: $(TOP)/6_final.gds
top-database: $(TOP)/6_final.odb

# stage inputs by content
# a stage reruns when the hash of its inputs changes, never for a file date,
# because every checkout lays the sources anew
%.md5: FORCE
	@mkdir -p $(dir $@)
	@{ md5sum $(filter-out FORCE,$^); echo "THREADS=$(THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

%.route.md5: FORCE
	@mkdir -p $(dir $@)
	@{ md5sum $(filter-out FORCE,$^); echo "ROUTE_THREADS=$(ROUTE_THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# run STAGE LEVEL_DIRECTORY ENVIRONMENT COMMAND
define run
	@mkdir -p $(2)/logs
	@echo "$(notdir $(2)) $(1)"
	@$(3) DESIGN=$(notdir $(2)) OUT_DIR=$(2) $(4) > $(2)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(2)/logs/$(1).log; echo "$(notdir $(2)) $(1) failed, log in $(2)/logs/$(1).log"; exit 1; }
endef

# PART_GIVEN=1 takes the partition's databases and views as they are, so
# that a second make can build the top while the first one builds the
# partition: otherwise both would check, and may rerun, the same stages
ifndef PART_GIVEN

# partition
$(PART)/inputs/synth.md5: $(PART_RTL) flow/platform.tcl flow/synth.tcl FORCE
$(PART)/1_synth.v: $(PART)/inputs/synth.md5
	$(call run,1_synth,$(PART),env RTL_FILES="$(PART_RTL)",$(YOSYS) -c flow/synth.tcl)

$(PART)/inputs/floorplan.md5: $(PART)/1_synth.v $(PART_CONSTRAINTS) $(COMMON) flow/scan.tcl flow/pins.tcl flow/part_floorplan.tcl flow/part_pdn.tcl FORCE
$(PART)/2_floorplan.odb: $(PART)/inputs/floorplan.md5
	$(call run,2_floorplan,$(PART),env NETLIST=$(PART)/1_synth.v SDC_FILE=$(PART_SDC),$(OPENROAD) flow/part_floorplan.tcl)

$(PART)/inputs/gpl.md5: $(PART)/2_floorplan.odb $(PART_CONSTRAINTS) $(COMMON) flow/scan.tcl flow/checks.tcl flow/global_place.tcl FORCE
$(PART)/3_gpl.odb: $(PART)/inputs/gpl.md5
	$(call run,3_gpl,$(PART),env IN_DB=$(PART)/2_floorplan.odb SDC_FILE=$(PART_SDC),$(OPENROAD) flow/global_place.tcl)

$(PART)/inputs/resize.md5: $(PART)/3_gpl.odb $(PART_CONSTRAINTS) $(COMMON) flow/resize.tcl FORCE
$(PART)/4_resize.odb: $(PART)/inputs/resize.md5
	$(call run,4_resize,$(PART),env IN_DB=$(PART)/3_gpl.odb SDC_FILE=$(PART_SDC),$(OPENROAD) flow/resize.tcl)

$(PART)/inputs/repair.md5: $(PART)/4_resize.odb $(PART_CONSTRAINTS) $(COMMON) flow/repair_timing.tcl FORCE
$(PART)/5_repair.odb: $(PART)/inputs/repair.md5
	$(call run,5_repair,$(PART),env IN_DB=$(PART)/4_resize.odb SDC_FILE=$(PART_SDC),$(OPENROAD) flow/repair_timing.tcl)

$(PART)/inputs/dpl.md5: $(PART)/5_repair.odb $(PART_CONSTRAINTS) $(COMMON) flow/detail_place.tcl FORCE
$(PART)/6_dpl.odb: $(PART)/inputs/dpl.md5
	$(call run,6_dpl,$(PART),env IN_DB=$(PART)/5_repair.odb SDC_FILE=$(PART_SDC),$(OPENROAD) flow/detail_place.tcl)

# clock tree, routing and streaming, after the placed stages
ROUTE_ENV = THREADS=$(ROUTE_THREADS) SDC_FILE=$(PART_SDC)

$(PART)/inputs/cts.route.md5: $(PART)/6_dpl.odb $(PART_CONSTRAINTS) $(COMMON) flow/cts.tcl FORCE
$(PART)/7_cts.odb: $(PART)/inputs/cts.route.md5
	$(call run,7_cts,$(PART),env IN_DB=$(PART)/6_dpl.odb $(ROUTE_ENV),$(OPENROAD) flow/cts.tcl)

# register file straps, kept apart from the floorplan's grid, whose placement
# they would change
$(PART)/inputs/straps.route.md5: $(PART)/7_cts.odb $(COMMON) flow/part_straps.tcl FORCE
$(PART)/7_straps.odb: $(PART)/inputs/straps.route.md5
	$(call run,7_straps,$(PART),env IN_DB=$(PART)/7_cts.odb $(ROUTE_ENV),$(OPENROAD) flow/part_straps.tcl)

$(PART)/inputs/grt.route.md5: $(PART)/7_straps.odb $(PART_CONSTRAINTS) $(COMMON) flow/global_route.tcl FORCE
$(PART)/8_grt.odb: $(PART)/inputs/grt.route.md5
	$(call run,8_grt,$(PART),env IN_DB=$(PART)/7_straps.odb $(ROUTE_ENV),$(OPENROAD) flow/global_route.tcl)

$(PART)/inputs/drt.route.md5: $(PART)/8_grt.odb $(PART_CONSTRAINTS) $(COMMON) flow/detail_route.tcl FORCE
$(PART)/9_drt.odb: $(PART)/inputs/drt.route.md5
	$(call run,9_drt,$(PART),env IN_DB=$(PART)/8_grt.odb $(ROUTE_ENV),$(OPENROAD) flow/detail_route.tcl)

# timing repair on the routed partition, routing again only what it changes
$(PART)/inputs/eco.route.md5: $(PART)/9_drt.odb $(PART_CONSTRAINTS) $(COMMON) flow/eco.tcl FORCE
$(PART)/9_eco.odb: $(PART)/inputs/eco.route.md5
	$(call run,9_eco,$(PART),env IN_DB=$(PART)/9_drt.odb $(ROUTE_ENV),$(OPENROAD) flow/eco.tcl)

# the last misses mended by flavour swaps on the extracted wires
$(PART)/inputs/fix.route.md5: $(PART)/9_eco.odb $(PART_CONSTRAINTS) $(COMMON) flow/eco_fix.tcl flow/extract.tcl FORCE
$(PART)/9_fix.odb: $(PART)/inputs/fix.route.md5
	$(call run,9_fix,$(PART),env IN_DB=$(PART)/9_eco.odb $(ROUTE_ENV),$(OPENROAD) flow/eco_fix.tcl)

$(PART)/inputs/final.route.md5: $(PART)/9_fix.odb $(PART_CONSTRAINTS) $(COMMON) flow/finish.tcl FORCE
$(PART)/6_final.odb: $(PART)/inputs/final.route.md5
	$(call run,10_final,$(PART),env IN_DB=$(PART)/9_fix.odb $(ROUTE_ENV),$(OPENROAD) flow/finish.tcl)

$(PART)/6_final.def $(PART)/6_final.spef: $(PART)/6_final.odb ;

$(PART)/inputs/stream.route.md5: $(PART)/6_final.def flow/platform.tcl flow/stream.tcl FORCE
$(PART)/6_final.gds: $(PART)/inputs/stream.route.md5
	$(call run,11_stream,$(PART),,$(OPENROAD) flow/stream.tcl)

# views for the top, one session a corner: from the placed partition for the
# top's floorplan and placement, from the partition's clock tree stage for the
# top's clock tree and routing, so that the top is built while the partition
# is routed, and from the routed partition for sign-off; the LEFs must be the
# same, since the top's database keeps the first
define abstract
	@rm -rf $(1)
	$(call run,$(2)_ss,$(PART),env VIEW_DIR=$(1) CORNER=ss $(3),$(OPENROAD) flow/abstract.tcl)
	$(call run,$(2)_tt,$(PART),env VIEW_DIR=$(1) CORNER=tt $(3),$(OPENROAD) flow/abstract.tcl)
	$(call run,$(2)_ff,$(PART),env VIEW_DIR=$(1) CORNER=ff $(3),$(OPENROAD) flow/abstract.tcl)
endef

$(PART)/inputs/abstract_placed.md5: $(PART)/6_dpl.odb $(PART_CONSTRAINTS) $(COMMON) flow/abstract.tcl FORCE
$(PART)/abstract_placed/khiva_part.lef: $(PART)/inputs/abstract_placed.md5
	$(call abstract,$(PART)/abstract_placed,7_abstract,IN_DB=$(PART)/6_dpl.odb SDC_FILE=$(PART_SDC))

$(PART)/inputs/abstract_cts.route.md5: $(PART)/7_cts.odb $(PART_CONSTRAINTS) $(COMMON) flow/abstract.tcl FORCE
$(PART)/abstract_cts/khiva_part.lef: $(PART)/inputs/abstract_cts.route.md5
	$(call abstract,$(PART)/abstract_cts,7_abstract_cts,IN_DB=$(PART)/7_cts.odb CLOCK_TREE=1 $(ROUTE_ENV))

# the routed views' input checks are timed again with the derates and over
# a range of input transitions
view_checks = $(call run,11_view_checks_$(1),$(PART),env VIEW_DIR=$(PART)/abstract CORNER=$(1) IN_DB=$(PART)/6_final.odb SPEF=$(PART)/6_final.spef $(ROUTE_ENV),$(OPENROAD) flow/view_checks.tcl)
$(PART)/inputs/abstract.route.md5: $(PART)/6_final.odb $(PART)/6_final.spef $(PART)/abstract_placed/khiva_part.lef $(PART_CONSTRAINTS) $(COMMON) flow/abstract.tcl flow/view_checks.tcl FORCE
$(PART)/abstract/khiva_part.lef: $(PART)/inputs/abstract.route.md5
	$(call abstract,$(PART)/abstract,11_abstract,IN_DB=$(PART)/6_final.odb SPEF=$(PART)/6_final.spef $(ROUTE_ENV))
	$(call view_checks,ss)
	$(call view_checks,tt)
	$(call view_checks,ff)
	@cmp -s $@ $(PART)/abstract_placed/khiva_part.lef || { rm -f $@; echo "khiva_part: the routed LEF differs from the one the top was placed with"; exit 1; }

$(PART)/abstract_placed/khiva_part.%.lib $(PART)/abstract_placed/khiva_part.%.latency.tcl: $(PART)/abstract_placed/khiva_part.lef ;
$(PART)/abstract_cts/khiva_part.%.lib $(PART)/abstract_cts/khiva_part.%.latency.tcl: $(PART)/abstract_cts/khiva_part.lef ;
$(PART)/abstract/khiva_part.%.lib $(PART)/abstract/khiva_part.%.latency.tcl: $(PART)/abstract/khiva_part.lef ;
endif

# top, with the partition as a black box and its views
TOP_ENV = PART_DIR=$(PART)/abstract_placed SDC_FILE=$(TOP_SDC)
view_files = $(1)/khiva_part.lef $(foreach corner,ss tt ff,$(1)/khiva_part.$(corner).lib $(1)/khiva_part.$(corner).latency.tcl)
PART_PLACED_VIEWS := $(call view_files,$(PART)/abstract_placed)
PART_CTS_VIEWS := $(call view_files,$(PART)/abstract_cts)
PART_VIEWS := $(call view_files,$(PART)/abstract)

$(TOP)/inputs/synth.md5: $(TOP_RTL) flow/platform.tcl flow/synth.tcl FORCE
$(TOP)/1_synth.v: $(TOP)/inputs/synth.md5
	$(call run,1_synth,$(TOP),env RTL_FILES="$(TOP_RTL)" BLACKBOXES=khiva_part,$(YOSYS) -c flow/synth.tcl)

$(TOP)/inputs/floorplan.md5: $(TOP)/1_synth.v $(PART_PLACED_VIEWS) $(TOP_CONSTRAINTS) $(COMMON) flow/scan.tcl flow/pins.tcl flow/top_floorplan.tcl flow/top_pdn.tcl FORCE
$(TOP)/2_floorplan.odb: $(TOP)/inputs/floorplan.md5
	$(call run,2_floorplan,$(TOP),env NETLIST=$(TOP)/1_synth.v $(TOP_ENV),$(OPENROAD) flow/top_floorplan.tcl)

$(TOP)/inputs/gpl.md5: $(TOP)/2_floorplan.odb $(TOP_CONSTRAINTS) $(COMMON) flow/scan.tcl flow/checks.tcl flow/top_global_place.tcl FORCE
$(TOP)/3_gpl.odb: $(TOP)/inputs/gpl.md5
	$(call run,3_gpl,$(TOP),env IN_DB=$(TOP)/2_floorplan.odb $(TOP_ENV),$(OPENROAD) flow/top_global_place.tcl)

$(TOP)/inputs/resize.md5: $(TOP)/3_gpl.odb $(TOP_CONSTRAINTS) $(COMMON) flow/resize.tcl FORCE
$(TOP)/4_resize.odb: $(TOP)/inputs/resize.md5
	$(call run,4_resize,$(TOP),env IN_DB=$(TOP)/3_gpl.odb $(TOP_ENV),$(OPENROAD) flow/resize.tcl)

$(TOP)/inputs/repair.md5: $(TOP)/4_resize.odb $(TOP_CONSTRAINTS) $(COMMON) flow/repair_timing.tcl FORCE
$(TOP)/5_repair.odb: $(TOP)/inputs/repair.md5
	$(call run,5_repair,$(TOP),env IN_DB=$(TOP)/4_resize.odb $(TOP_ENV),$(OPENROAD) flow/repair_timing.tcl)

$(TOP)/inputs/dpl.md5: $(TOP)/5_repair.odb $(TOP_CONSTRAINTS) $(COMMON) flow/detail_place.tcl FORCE
$(TOP)/6_dpl.odb: $(TOP)/inputs/dpl.md5
	$(call run,6_dpl,$(TOP),env IN_DB=$(TOP)/5_repair.odb $(TOP_ENV),$(OPENROAD) flow/detail_place.tcl)

# top clock tree, routing and streaming
$(TOP)/inputs/%.route.md5: FORCE
	@mkdir -p $(dir $@)
	@{ md5sum $(filter-out FORCE,$^); echo "ROUTE_THREADS=$(TOP_ROUTE_THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

TOP_ROUTE_ENV = THREADS=$(TOP_ROUTE_THREADS) PART_DIR=$(PART)/abstract_cts SDC_FILE=$(TOP_SDC)

$(TOP)/inputs/cts.route.md5: $(TOP)/6_dpl.odb $(PART_CTS_VIEWS) $(TOP_CONSTRAINTS) $(COMMON) flow/top_cts.tcl FORCE
$(TOP)/7_cts.odb: $(TOP)/inputs/cts.route.md5
	$(call run,7_cts,$(TOP),env IN_DB=$(TOP)/6_dpl.odb $(TOP_ROUTE_ENV),$(OPENROAD) flow/top_cts.tcl)

$(TOP)/inputs/grt.route.md5: $(TOP)/7_cts.odb $(TOP_CONSTRAINTS) $(COMMON) flow/global_route.tcl FORCE
$(TOP)/8_grt.odb: $(TOP)/inputs/grt.route.md5
	$(call run,8_grt,$(TOP),env IN_DB=$(TOP)/7_cts.odb $(TOP_ROUTE_ENV),$(OPENROAD) flow/global_route.tcl)

$(TOP)/inputs/drt.route.md5: $(TOP)/8_grt.odb $(TOP_CONSTRAINTS) $(COMMON) flow/detail_route.tcl FORCE
$(TOP)/9_drt.odb: $(TOP)/inputs/drt.route.md5
	$(call run,9_drt,$(TOP),env IN_DB=$(TOP)/8_grt.odb $(TOP_ROUTE_ENV),$(OPENROAD) flow/detail_route.tcl)

# timing repair on the routed top, against the routed partition's views
TOP_ECO_ENV = THREADS=$(TOP_ROUTE_THREADS) PART_DIR=$(PART)/abstract SDC_FILE=$(TOP_SDC)

$(TOP)/inputs/eco.route.md5: $(TOP)/9_drt.odb $(PART_VIEWS) $(TOP_CONSTRAINTS) $(COMMON) flow/eco.tcl flow/top_reroute.tcl FORCE
$(TOP)/9_eco.odb: $(TOP)/inputs/eco.route.md5
	$(call run,9_eco,$(TOP),env IN_DB=$(TOP)/9_drt.odb $(TOP_ECO_ENV),$(OPENROAD) flow/eco.tcl)

$(TOP)/inputs/fix.route.md5: $(TOP)/9_eco.odb $(PART_VIEWS) $(TOP_CONSTRAINTS) $(COMMON) flow/eco_fix.tcl flow/extract.tcl FORCE
$(TOP)/9_fix.odb: $(TOP)/inputs/fix.route.md5
	$(call run,9_fix,$(TOP),env IN_DB=$(TOP)/9_eco.odb $(TOP_ECO_ENV),$(OPENROAD) flow/eco_fix.tcl)

$(TOP)/inputs/final.route.md5: $(TOP)/9_fix.odb $(PART_VIEWS) $(TOP_CONSTRAINTS) $(COMMON) flow/finish.tcl FORCE
$(TOP)/6_final.odb: $(TOP)/inputs/final.route.md5
	$(call run,10_final,$(TOP),env IN_DB=$(TOP)/9_fix.odb $(TOP_ECO_ENV),$(OPENROAD) flow/finish.tcl)

$(TOP)/6_final.def $(TOP)/6_final.spef: $(TOP)/6_final.odb ;

$(TOP)/inputs/stream.route.md5: $(TOP)/6_final.def $(PART)/6_final.gds $(PART)/abstract_placed/khiva_part.lef flow/platform.tcl flow/stream.tcl FORCE
$(TOP)/6_final.gds: $(TOP)/inputs/stream.route.md5
	$(call run,11_stream,$(TOP),env PART_GDS=$(PART)/6_final.gds PART_DIR=$(PART)/abstract_placed,$(OPENROAD) flow/stream.tcl)

clean-part:
	rm -rf $(PART)

clean-top:
	rm -rf $(TOP)

# the layout pictures committed under runs/, reduced from the stage pictures
.PHONY: pictures
pictures: $(PART)/6_dpl.odb $(TOP)/6_dpl.odb $(PART)/6_final.odb $(TOP)/6_final.odb
	convert $(PART)/images/6_dpl.png -resize 640x -colors 64 runs/images/khiva_part_placed.png
	convert $(TOP)/images/6_dpl.png -resize 900x -colors 64 runs/images/khiva_oc_placed.png
	convert $(PART)/images/10_final.png -resize 640x -colors 64 runs/images/khiva_part_routed.png
	convert $(TOP)/images/10_final.png -resize 900x -colors 64 runs/images/khiva_oc_routed.png

# scan shift and four-state simulations of the gate-level netlists
# both simulations of the top read the partition's database too
PART_DB ?= $(PART)/6_final.odb
TOP_DB ?= $(TOP)/6_final.odb
SIMS := $(BUILD)/sims
SIM_CORES ?= 0,1
SIM_RUN := taskset -c $(SIM_CORES)
SIM_MODELS := rtl/oc_pkg.sv models/fakeram_256x64.sv models/fakeregfile_128x64.sv
# the C++ is built without optimisation, which halves the build for a run of
# under a second
VERILATOR_SIM := verilator --binary -j 2 --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-PINMISSING -Wno-LATCH -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

.PHONY: scan-sim scan-sim-part scan-sim-top four-state four-state-part four-state-top sim-cases

scan-sim: scan-sim-part scan-sim-top
four-state: four-state-part four-state-top

$(SIMS)/cells/liberty_cells.v: scripts/scan_shift.models.tcl flow/platform.tcl
	@mkdir -p $(dir $@)
	@OUT_FILE=$@ $(YOSYS) -q -l $(SIMS)/cells/models.log -c scripts/scan_shift.models.tcl

# scan_trace LEVEL DB OUT ENVIRONMENT
# a failed trace still writes its chain table, so the simulation runs too and
# the status decides at the end
define scan_trace
	@rm -rf $(3) && mkdir -p $(3)
	@echo "$(1) scan trace of $(2)"
	@$(SIM_RUN) env DESIGN=$(1) OUT_DIR=$(3) IN_DB=$(2) $(4) $(OPENROAD) scripts/scan_shift.tcl > $(3)/trace.log 2>&1; \
	  echo $$? > $(3)/trace.status; grep -E '^(netlist|scan|SCAN)|ERROR' $(3)/trace.log; true
endef

# scan_sim LEVEL OUT EXTRA_SOURCES DEFINES
define scan_sim
	@echo "$(1) scan shift simulation"
	@$(SIM_RUN) $(VERILATOR_SIM) $(4) $(if $(SCAN_SIM_OPTIONS),-f $(SCAN_SIM_OPTIONS)) --top-module scan_shift_tb -I$(2) --Mdir $(2)/obj -o scan_shift_tb \
	  $(SIM_MODELS) $(SIMS)/cells/liberty_cells.v $(2)/cells_extra.v $(3) $(2)/netlist.v tb/scan_shift_tb.sv \
	  > $(2)/verilator.log 2>&1 || { tail -n 20 $(2)/verilator.log; echo "$(1) scan shift build failed"; exit 1; }
	@$(SIM_RUN) $(2)/obj/scan_shift_tb > $(2)/sim.log 2>&1; status=$$?; grep -E '^(chain|SCAN)' $(2)/sim.log; \
	  [ $$status -eq 0 ] && grep -q '^SCAN SHIFT PASS' $(2)/sim.log && [ "$$(cat $(2)/trace.status)" = 0 ] \
	  || { echo "$(1) scan shift check failed"; exit 1; }
endef

# four_state_netlist LEVEL DB OUT ENVIRONMENT
define four_state_netlist
	@rm -rf $(3) && mkdir -p $(3)
	@echo "$(1) four-state netlist of $(2)"
	@$(SIM_RUN) env DESIGN=$(1) OUT_DIR=$(3) IN_DB=$(2) $(4) $(OPENROAD) scripts/four_state.tcl > $(3)/netlist.log 2>&1 \
	  || { tail -n 20 $(3)/netlist.log; echo "$(1) four-state netlist failed"; exit 1; }
	@grep -E '^netlist:' $(3)/netlist.log || true
endef

# four_state LEVEL OUT EXTRA_SOURCES DEFINES
define four_state
	@echo "$(1) four-state simulation"
	@iverilog -g2012 -s four_state_tb $(4) -o $(2)/sim.vvp $(SIM_MODELS) $(2)/asap7sc7p5t_*.v $(2)/empty.v $(3) \
	  $(2)/netlist.v tb/four_state_tb.sv > $(2)/iverilog.log 2>&1 \
	  || { grep -v ifnone $(2)/iverilog.log | tail -n 20; echo "$(1) four-state build failed"; exit 1; }
	@$(SIM_RUN) vvp -n $(2)/sim.vvp > $(2)/sim.log 2>&1; status=$$?; grep -v '\$$finish' $(2)/sim.log; \
	  [ $$status -eq 0 ] && grep -q '^FOUR STATE PASS' $(2)/sim.log || { echo "$(1) four-state check failed"; exit 1; }
endef

scan-sim-part: $(SIMS)/cells/liberty_cells.v
	$(call scan_trace,khiva_part,$(PART_DB),$(SIMS)/khiva_part/scan,SCAN_EDIT=$(SCAN_EDIT))
	$(call scan_sim,khiva_part,$(SIMS)/khiva_part/scan)

scan-sim-top: $(SIMS)/cells/liberty_cells.v
	$(call scan_trace,khiva_part,$(PART_DB),$(SIMS)/khiva_oc/part_scan,SCAN_EDIT=$(SCAN_EDIT))
	$(call scan_trace,khiva_oc,$(TOP_DB),$(SIMS)/khiva_oc/scan,PART_CHAINS=$(SIMS)/khiva_oc/part_scan/chains.txt SCAN_EDIT=$(TOP_SCAN_EDIT))
	$(call scan_sim,khiva_oc,$(SIMS)/khiva_oc/scan,$(SIMS)/khiva_oc/part_scan/netlist.v,-DSCAN_TOP)
	@[ "$$(cat $(SIMS)/khiva_oc/part_scan/trace.status)" = 0 ] || { echo "khiva_oc scan shift check failed: the partition's trace failed"; exit 1; }

four-state-part:
	$(call four_state_netlist,khiva_part,$(PART_DB),$(SIMS)/khiva_part/four,FOUR_STATE_EDIT=$(FOUR_STATE_EDIT))
	$(call four_state,khiva_part,$(SIMS)/khiva_part/four)

four-state-top:
	$(call four_state_netlist,khiva_part,$(PART_DB),$(SIMS)/khiva_oc/part_four,FOUR_STATE_EDIT=$(FOUR_STATE_EDIT))
	$(call four_state_netlist,khiva_oc,$(TOP_DB),$(SIMS)/khiva_oc/four,FOUR_STATE_EDIT=$(TOP_FOUR_STATE_EDIT))
	$(call four_state,khiva_oc,$(SIMS)/khiva_oc/four,$(SIMS)/khiva_oc/part_four/netlist.v,-DFOUR_STATE_TOP)

# uniform memories through resets that fall between clock edges, on the RTL
# with the project's macro models and the kit's clock gate model; the bench
# looks inside the design, so it runs here and not in signoff
RESET_SIM := $(SIMS)/reset
RESET_SIM_RTL ?= $(filter-out $(SIM_MODELS),$(TOP_RTL))
RESET_SIM_CELLS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v)

.PHONY: reset-sim

reset-sim:
	@rm -rf $(RESET_SIM) && mkdir -p $(RESET_SIM)
	@echo "khiva_oc reset simulation"
	@[ -n "$(RESET_SIM_CELLS)" ] || { echo "khiva_oc reset simulation: no ASAP7 sequential cell models under FLOW_HOME"; exit 1; }
	@$(SIM_RUN) $(VERILATOR_SIM) --top-module uniform_reset_tb --Mdir $(RESET_SIM)/obj -o uniform_reset_tb \
	  $(SIM_MODELS) $(RESET_SIM_CELLS) $(RESET_SIM_RTL) tb/uniform_reset_tb.sv \
	  > $(RESET_SIM)/verilator.log 2>&1 || { tail -n 20 $(RESET_SIM)/verilator.log; echo "khiva_oc reset simulation build failed"; exit 1; }
	@$(SIM_RUN) $(RESET_SIM)/obj/uniform_reset_tb > $(RESET_SIM)/sim.log 2>&1; status=$$?; grep -E '^(case|monitor|RESET)' $(RESET_SIM)/sim.log; \
	  [ $$status -eq 0 ] && grep -q '^RESET SIM PASS' $(RESET_SIM)/sim.log && ! grep -q 'FAIL' $(RESET_SIM)/sim.log \
	  || { echo "khiva_oc reset simulation failed"; exit 1; }

# planted faults, each of which must make its check fail with the message named
SIM_MAKE := $(MAKE) --no-print-directory $(foreach file,$(MAKEFILE_LIST),-f $(file))

# sim_case TARGET VARIABLE CASE PATTERN
define sim_case
	@mkdir -p $(SIMS)/cases
	@echo "case $(notdir $(3)): $(1) must fail"
	@$(SIM_MAKE) $(1) $(2)=$(3) SIMS=$(SIMS)/cases/$(basename $(notdir $(3))) > $(SIMS)/cases/$(basename $(notdir $(3))).log 2>&1; \
	  status=$$?; grep -E '^case:|FAIL' $(SIMS)/cases/$(basename $(notdir $(3))).log | head -n 12; \
	  if [ $$status -ne 0 ] && grep -qE '$(4)' $(SIMS)/cases/$(basename $(notdir $(3))).log; then \
	    echo "case $(notdir $(3)): failed as required"; else echo "case $(notdir $(3)): NOT CAUGHT"; exit 1; fi
endef

sim-cases:
	$(call sim_case,scan-sim-part,SCAN_EDIT,tests/cases/scan_chain_broken.tcl,SCAN TRACE FAIL: chain 3: broken after)
	$(call sim_case,scan-sim-part,SCAN_EDIT,tests/cases/scan_gate_test_low.tcl,SCAN SHIFT FAIL: chain)
	$(call sim_case,scan-sim-part,SCAN_EDIT,tests/cases/scan_clock_inverted.tcl,SCAN SHIFT FAIL: chain 2: pattern seen after [0-9]+ cycles)
	$(call sim_case,scan-sim-part,SCAN_SIM_OPTIONS,tests/cases/scan_en_early.vc,SCAN SHIFT FAIL: scan_en changed at .* after 9 steady cycles)
	$(call sim_case,scan-sim-top,TOP_SCAN_EDIT,tests/cases/scan_top_crossed.tcl,SCAN TRACE FAIL: chain 22: ends on scan_out\[23\])
	$(call sim_case,four-state-part,FOUR_STATE_EDIT,tests/cases/four_state_scan_open.tcl,FOUR STATE FAIL: scan_out with scan_en high after a flush unknown)
	$(call sim_case,four-state-top,TOP_FOUR_STATE_EDIT,tests/cases/four_state_valid_open.tcl,FOUR STATE FAIL: opd_valid unknown)

# flat timing across both levels and the targets that signoff does not judge
SIGNOFF_OUT ?= $(BUILD)/signoff
FLAT_PART_DIR ?= $(SIGNOFF_OUT)/khiva_part
FLAT_TOP_DIR ?= $(SIGNOFF_OUT)/khiva_oc
FLAT_CLOCKS ?= propagated
FLAT_OUT ?= $(BUILD)/flat
FLAT_NOTE ?=
PART_FLOORPLAN ?= $(PART)/2_floorplan.odb
STA := sta -no_init -exit
FLAT_ENV = FLAT_PART_DIR=$(FLAT_PART_DIR) FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_NOTE="$(FLAT_NOTE)"
TARGETS_ENV = TARGETS_PART_FLOORPLAN=$(PART_FLOORPLAN) TARGETS_PART_DB=$(PART_DB) TARGETS_TOP_DB=$(TOP_DB) \
  TARGETS_PART_REPORT=$(SIGNOFF_OUT)/khiva_part/report.json TARGETS_TOP_REPORT=$(SIGNOFF_OUT)/khiva_oc/report.json \
  TARGETS_PART_VIEWS=$(PART)/abstract TARGETS_FLAT_DIR=$(FLAT_OUT)

.PHONY: flat-timing targets flat-cases targets-cases flat-estimated

flat-timing:
	$(FLAT_ENV) FLAT_OUT_DIR=$(FLAT_OUT) $(STA) scripts/flat_timing.tcl

targets:
	$(TARGETS_ENV) TARGETS_OUT_DIR=$(BUILD)/targets $(OPENROAD) scripts/targets.tcl

# each case must make its script fail
flat-cases:
	$(FLAT_ENV) FLAT_CASE_DIR=$(BUILD)/flat_cases $(STA) tests/cases/flat_cases.tcl

targets-cases:
	$(TARGETS_ENV) TARGETS_CASE_DIR=$(BUILD)/targets_cases $(OPENROAD) tests/cases/targets_cases.tcl

# stand-in inputs from the placed databases, estimated parasitics and ideal
# clocks, for work on the scripts; no sign-off figure
ESTIMATED := $(BUILD)/flat_estimated
flat-estimated: $(PART)/6_dpl.odb $(PART_PLACED_VIEWS) $(TOP)/6_dpl.odb
	LEVEL=khiva_part IN_DEF=$(PART)/6_dpl.def OUT_DIR=$(ESTIMATED)/khiva_part $(OPENROAD) tests/cases/flat_estimated_inputs.tcl
	LEVEL=khiva_oc IN_DEF=$(TOP)/6_dpl.def OUT_DIR=$(ESTIMATED)/khiva_oc PART_LEF=$(PART)/abstract_placed/khiva_part.lef \
	  $(OPENROAD) tests/cases/flat_estimated_inputs.tcl
	$(MAKE) flat-timing FLAT_PART_DIR=$(ESTIMATED)/khiva_part FLAT_TOP_DIR=$(ESTIMATED)/khiva_oc FLAT_CLOCKS=ideal \
	  FLAT_OUT=$(ESTIMATED)/report FLAT_NOTE="placed databases, parasitics estimated from placement, ideal clocks; not sign-off figures"

# sign-off
# both levels to GDS, the signoff runs of the partition and then the top,
# and the project's own checks; every step runs, and any failure fails it
.PHONY: signoff
signoff: part-final top-final handoff
	@status=0; \
	for config in signoff/khiva_part.toml signoff/khiva_oc.toml; do \
	  signoff run $$config || status=1; \
	done; \
	for target in scan-sim four-state reset-sim flat-timing targets; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# hand-off views for chip integration, from the routed databases
HANDOFF := $(BUILD)/handoff
HANDOFF_FILES := $(foreach level,khiva_part khiva_oc,$(foreach view,gds lef ss.lib tt.lib ff.lib v spef func.sdc shift.sdc,$(HANDOFF)/$(level).$(view)))
HANDOFF_ENV = HANDOFF_DIR=$(HANDOFF) THREADS=$(ROUTE_THREADS)

.PHONY: handoff
handoff: $(HANDOFF)/README.txt

# copies
$(HANDOFF)/%.gds: $(BUILD)/%/6_final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/%.spef: $(BUILD)/%/6_final.spef
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/khiva_part.lef: $(PART)/abstract/khiva_part.lef
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/khiva_part.%.lib: $(PART)/abstract/khiva_part.%.lib
	@mkdir -p $(dir $@)
	cp $< $@

# handoff_constraints LEVEL_DIRECTORY ENVIRONMENT
# the netlist comes with the functional constraints
define handoff_constraints
	$(call run,12_handoff_func,$(1),env MODE=func SDC_FILE=constraints/$(notdir $(1)).func.sdc IN_DB=$(1)/6_final.odb SPEF=$(1)/6_final.spef $(HANDOFF_ENV) $(2),$(OPENROAD) flow/handoff.tcl)
	$(call run,12_handoff_shift,$(1),env MODE=shift SDC_FILE=constraints/$(notdir $(1)).shift.sdc IN_DB=$(1)/6_final.odb SPEF=$(1)/6_final.spef $(HANDOFF_ENV) $(2),$(OPENROAD) flow/handoff.tcl)
endef

$(HANDOFF)/inputs/khiva_part.route.md5: $(PART)/6_final.odb $(PART)/6_final.spef $(PART_CONSTRAINTS) $(COMMON) flow/handoff.tcl FORCE
$(HANDOFF)/khiva_part.v: $(HANDOFF)/inputs/khiva_part.route.md5
	$(call handoff_constraints,$(PART))

$(HANDOFF)/inputs/khiva_oc.route.md5: $(TOP)/6_final.odb $(TOP)/6_final.spef $(PART_VIEWS) $(TOP_CONSTRAINTS) $(COMMON) flow/handoff.tcl FORCE
$(HANDOFF)/khiva_oc.v: $(HANDOFF)/inputs/khiva_oc.route.md5
	$(call handoff_constraints,$(TOP),PART_DIR=$(PART)/abstract)

$(HANDOFF)/%.func.sdc $(HANDOFF)/%.shift.sdc: $(HANDOFF)/%.v ;

# the top's timing views and abstract, one session a corner
HANDOFF_VIEWS_ENV = IN_DB=$(TOP)/6_final.odb SPEF=$(TOP)/6_final.spef PART_DIR=$(PART)/abstract $(HANDOFF_ENV)

# the input checks timed again with the derates, as for the partition
top_view_checks = $(call run,12_handoff_checks_$(1),$(TOP),env VIEW_DIR=$(HANDOFF) CORNER=$(1) SDC_FILE=$(TOP_SDC) $(HANDOFF_VIEWS_ENV),$(OPENROAD) flow/view_checks.tcl)

$(HANDOFF)/inputs/khiva_oc_views.route.md5: $(HANDOFF)/khiva_oc.func.sdc $(TOP)/6_final.odb $(TOP)/6_final.spef $(PART_VIEWS) $(TOP_CONSTRAINTS) $(COMMON) flow/handoff_views.tcl flow/view_checks.tcl FORCE
$(HANDOFF)/khiva_oc.lef: $(HANDOFF)/inputs/khiva_oc_views.route.md5
	$(call run,12_handoff_ss,$(TOP),env CORNER=ss $(HANDOFF_VIEWS_ENV),$(OPENROAD) flow/handoff_views.tcl)
	$(call top_view_checks,ss)
	$(call run,12_handoff_tt,$(TOP),env CORNER=tt $(HANDOFF_VIEWS_ENV),$(OPENROAD) flow/handoff_views.tcl)
	$(call top_view_checks,tt)
	$(call run,12_handoff_ff,$(TOP),env CORNER=ff $(HANDOFF_VIEWS_ENV),$(OPENROAD) flow/handoff_views.tcl)
	$(call top_view_checks,ff)

$(HANDOFF)/khiva_oc.%.lib: $(HANDOFF)/khiva_oc.lef ;

# fails on a view that is missing or empty
$(HANDOFF)/README.txt: $(HANDOFF_FILES) flow/handoff_readme.tcl
	@HANDOFF_DIR=$(HANDOFF) PART_BUILD=$(PART) TOP_BUILD=$(TOP) $(OPENROAD) flow/handoff_readme.tcl > /dev/null

# north pin table and bus plan, generated into doc/
.PHONY: pin-order bus-plan pin-order-cases bus-plan-cases

pin-order:
	IN_DB=$(TOP_DB) OUT_FILE=doc/pin_order_table.rst $(OPENROAD) scripts/pin_order.tcl

bus-plan:
	FLAT_DIR=$(FLAT_OUT) IN_DB=$(TOP_DB) PART_DB=$(PART_DB) OUT_FILE=doc/bus_plan_table.rst $(OPENROAD) scripts/bus_plan.tcl

# each case must make its script fail
pin-order-cases:
	PIN_CASE_DB=$(TOP)/2_floorplan.odb PIN_CASE_DIR=$(BUILD)/pin_order_cases $(OPENROAD) tests/cases/pin_order_cases.tcl

bus-plan-cases:
	FLAT_DIR=$(FLAT_OUT) IN_DB=$(TOP_DB) PART_DB=$(PART_DB) BUS_CASE_DIR=$(BUILD)/bus_plan_cases $(OPENROAD) tests/cases/bus_plan_cases.tcl
