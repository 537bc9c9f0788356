# ----------------------------------------------------------------------------
# Makefile  Build, model and test targets for kildare_tlb
# ----------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
WORK      ?= build/kildare_tlb
CONFIG    := flow/config.mk
RESULTS   := $(WORK)/results/asap7/kildare_tlb/base
STAMPS    := $(WORK)/stamps

PLATFORM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
DONT_USE          := $(PLATFORM_DONT_USE) DFFHQx4_ASAP7_75t_*

# The flow's steps run one after the other (-j1), since a step named with
# another on one command line does not wait for it: under make signoff's -j2,
# do-gds of the ECO level read 6_final.def before do-finish had written it.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(WORK) DONT_USE_CELLS='$(DONT_USE)'

RTL := rtl/kildare_tlb_pkg.sv $(filter-out rtl/kildare_tlb_pkg.sv,$(sort $(wildcard rtl/*.sv)))

SYNTH_INPUTS     := $(RTL) flow/constraints/kildare_tlb_func.sdc \
                    $(CONFIG)\#design $(CONFIG)\#corners $(CONFIG)\#synthesis
FLOORPLAN_INPUTS := $(STAMPS)/synth $(CONFIG)\#floorplan flow/pins/kildare_tlb.pins \
                    flow/scripts/floorplan_size.tcl flow/scripts/scan_replace.tcl \
                    flow/scripts/place_pins.tcl flow/scripts/macro_place.tcl flow/scripts/pdn.tcl \
                    flow/scripts/pdn_mesh.tcl
PLACE_INPUTS     := $(STAMPS)/floorplan $(CONFIG)\#placement flow/scripts/global_place_post.tcl \
                    flow/scripts/scan_stitch.tcl flow/scripts/spare_cells.tcl
CTS_INPUTS       := $(STAMPS)/place $(CONFIG)\#cts flow/constraints/kildare_tlb_flow.sdc \
                    flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl flow/scripts/stage_figures.tcl \
                    flow/scripts/clock_stages.tcl flow/scripts/scan_restitch.tcl
GRT_INPUTS       := $(STAMPS)/cts $(CONFIG)\#route flow/scripts/global_route_pre.tcl \
                    flow/scripts/global_route_post.tcl flow/scripts/clock_stages.tcl \
                    flow/scripts/clock_balance.tcl
ROUTE_INPUTS     := $(STAMPS)/grt flow/scripts/detail_route_pre.tcl flow/scripts/openroad_jemalloc.sh
ECO_INPUTS       := $(STAMPS)/route $(CONFIG)\#eco flow/scripts/route_eco.tcl \
                    flow/scripts/global_route_pre.tcl flow/scripts/stage_figures.tcl
FINAL_INPUTS     := $(STAMPS)/eco $(CONFIG)\#final flow/scripts/final_report_pre.tcl \
                    flow/scripts/final_report_post.tcl

.PHONY: all synth floorplan place cts grt route eco final views signoff report picture route_picture \
        check_floorplan check_floorplan_bad check_routed model test clean FORCE

all: place

# ---------------------------------------------------------------- stage stamps
$(STAMPS)/%: FORCE
	@mkdir -p $(STAMPS)
	@flow/scripts/stamp.sh $@ $($(shell echo $* | tr a-z A-Z)_INPUTS)

# ---------------------------------------------------------------- synthesis
synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_synth.odb: $(STAMPS)/synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

# ---------------------------------------------------------------- floorplan
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan
	$(ORFS) run RUN_SCRIPT=flow/scripts/floorplan_size.tcl RUN_LOG_NAME_STEM=2_0_floorplan_size
	$(ORFS) do-floorplan

# ---------------------------------------------------------------- placement
place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place
	$(ORFS) do-place

# ---------------------------------------------------------------- clock tree
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts
	$(ORFS) do-cts

# ---------------------------------------------------------------- routing
grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/grt
	$(ORFS) do-5_1_grt

route: $(RESULTS)/5_3_fillcell.odb

# Detailed routing takes ROUTE_CORES threads, the machine less three for checks;
# the count is fixed here so that the run repeats.
ROUTE_CORES ?= 12

# The detailed route runs OpenROAD with jemalloc (flow/scripts/openroad_jemalloc.sh).
# The ECO stage does not: under jemalloc its session stopped on signal 11
# after the first round of the leakage recovery on be-17's routed database,
# and with the C library's allocator the same step went on
# (runs/release_1_1_trials.rst, section 5.1).
ROUTE_OPENROAD := $(abspath flow/scripts/openroad_jemalloc.sh)

$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_1_grt.odb $(STAMPS)/route
	$(ORFS) NUM_CORES=$(ROUTE_CORES) OPENROAD_EXE=$(ROUTE_OPENROAD) do-5_2_route
	$(ORFS) do-5_3_fillcell

# ---------------------------------------------------------------- ECO on the routed database
# Timing repair with extracted parasitics, and the router's passes on what it
# left; writes 5_route.odb and 5_route.sdc.
eco: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/5_3_fillcell.odb $(STAMPS)/eco
	$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=flow/scripts/route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco

# ---------------------------------------------------------------- final reports and GDS
final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb $(STAMPS)/final
	$(ORFS) do-finish do-gds

# ---------------------------------------------------------------- hand-off views
# GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode and
# the pin order, from the final database in WORK. Each Liberty view is written
# in a session of its own. The platform has one set of extraction rules, so
# one SPEF serves every corner. The mode SDCs source the port-budget
# procedures of /opt/signoff/sdc.tcl.
VIEWS        := $(WORK)/views
VIEW_CORNERS := slow typical fast
VIEW_LIBS     = TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'
VIEW_WRITE    = $(ORFS) run RUN_SCRIPT=flow/scripts/write_views.tcl VIEWS_DIR=$(abspath $(VIEWS)) $(VIEW_LIBS)

views: $(RESULTS)/6_final.gds
	$(MAKE) write_views WORK=$(WORK)

# The views of the final database that WORK holds, as it stands; the ECO
# level's database is written by its own targets.
write_views:
	@test -f $(RESULTS)/6_final.gds || { echo "write_views: no final database in $(WORK)" >&2; exit 1; }
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	$(VIEW_WRITE) RUN_LOG_NAME_STEM=7_1_views_slow CORNERS=slow WRITE_LEF=1
	$(VIEW_WRITE) RUN_LOG_NAME_STEM=7_2_views_typical CORNERS=typical
	$(VIEW_WRITE) RUN_LOG_NAME_STEM=7_3_views_fast CORNERS=fast
	cp $(RESULTS)/6_final.gds $(VIEWS)/kildare_tlb.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/kildare_tlb.v
	cp $(RESULTS)/6_final.spef $(VIEWS)/kildare_tlb.spef
	cp flow/constraints/kildare_tlb_func.sdc flow/constraints/kildare_tlb_shift.sdc $(VIEWS)/
	cp flow/pins/kildare_tlb.pins $(VIEWS)/
	ls -l $(VIEWS)

# ---------------------------------------------------------------- hand-off views read back
# At each corner, the LEF and Liberty linked under a small top, and the
# netlist with its SPEF and the SDC of each mode. The views are read as they
# stand, so make views first.
VIEW_READ = $(ORFS) run RUN_SCRIPT=flow/scripts/read_views.tcl $(VIEW_LIBS)

.PHONY: check_views check_views_bad

check_views:
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	  $(VIEW_READ) RUN_LOG_NAME_STEM=7_4_read_views_$${corner}_abstract CORNERS=$$corner \
	    VIEWS_DIR=$(abspath $(VIEWS)) VIEW_SET=abstract || status=1; \
	  for mode in func shift; do \
	    $(VIEW_READ) RUN_LOG_NAME_STEM=7_5_read_views_$${corner}_$$mode CORNERS=$$corner \
	      VIEWS_DIR=$(abspath $(VIEWS)) VIEW_SET=netlist VIEW_MODE=$$mode || status=1; \
	  done; \
	done; \
	exit $$status

# The check must fail on a SPEF without the parasitics of lsu_req_valid, and
# for that reason alone.
VIEWS_BAD := $(WORK)/checks/views_bad

check_views_bad:
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)
	tclsh tests/cases/spef_drop_net.tcl $(VIEWS)/kildare_tlb.spef $(VIEWS_BAD)/kildare_tlb.spef lsu_req_valid
	ln -s $(abspath $(VIEWS))/kildare_tlb.v $(abspath $(VIEWS))/kildare_tlb_func.sdc \
	  $(abspath $(VIEWS))/kildare_tlb.pins $(VIEWS_BAD)/
	if $(VIEW_READ) RUN_LOG_NAME_STEM=7_6_read_views_bad CORNERS=slow VIEWS_DIR=$(abspath $(VIEWS_BAD)) \
	    VIEW_SET=netlist VIEW_MODE=func > $(VIEWS_BAD)/read_views.log 2>&1; then false; fi
	grep "^MISS  loaded nets annotated, 1 drivers not: lsu_req_valid and" $(VIEWS_BAD)/read_views.log
	test "$$(grep -c '^MISS' $(VIEWS_BAD)/read_views.log)" = 1

# ---------------------------------------------------------------- clock leaf slew
# Estimated slew of every clock tree leaf at TT, from placement with the
# platform's wire models, worst first, for the database LEAF_STAGE names
# (4_1_cts_tree, 4_cts, 5_1_grt and so on), with the SDC LEAF_SDC (the tree
# alone, 4_1_cts_tree, has none of its own: give it 4_cts.sdc).
LEAF_STAGE ?= 4_cts
LEAF_SDC   ?= $(abspath $(RESULTS))/$(LEAF_STAGE).sdc

.PHONY: leaf_slew
leaf_slew:
	$(ORFS) run RUN_SCRIPT=flow/scripts/report_leaf_slew.tcl RUN_LOG_NAME_STEM=8_leaf_slew_$(LEAF_STAGE) \
	  CORNERS=typical $(VIEW_LIBS) LEAF_ODB=$(abspath $(RESULTS))/$(LEAF_STAGE).odb LEAF_SDC=$(LEAF_SDC) \
	  LEAF_REPORT=$(abspath $(WORK))/leaf_slew_$(LEAF_STAGE).txt

# The clock tree's figures that signoff does not give, from a stage's
# database in WORK (report_clock_tree.tcl): flop arrival spread and its
# histogram, the offset of each clock gate's flops, dummy loads by tree
# level, hold buffers by class. TREE_STAGE names the database; TREE_SPEF,
# where given, is read at each corner, else TREE_GLOBAL_ROUTE = 1 routes the
# database globally in the session and estimates from that route, else
# parasitics are estimated from placement.
TREE_STAGE        ?= 4_cts
TREE_SPEF         ?=
TREE_GLOBAL_ROUTE ?= 0

.PHONY: clock_report
clock_report:
	$(ORFS) run RUN_SCRIPT=flow/scripts/report_clock_tree.tcl RUN_LOG_NAME_STEM=8_clock_tree_$(TREE_STAGE) \
	  TREE_ODB=$(abspath $(RESULTS))/$(TREE_STAGE).odb TREE_SDC=$(abspath $(RESULTS))/$(TREE_STAGE).sdc \
	  TREE_SPEF=$(if $(TREE_SPEF),$(abspath $(TREE_SPEF))) TREE_GLOBAL_ROUTE=$(TREE_GLOBAL_ROUTE) \
	  TREE_REPORT=$(abspath $(WORK))/clock_tree_$(TREE_STAGE).txt

# ---------------------------------------------------------------- sign-off
# A build of both levels from the committed files: the frozen block to
# GDS, then, side by side, its views, sign-off and own checks, and the ECO
# level's synthesis, netlist change and route on the frozen database, GDS,
# views, sign-off and own checks. Each level's sign-off run writes its
# figures to runs/signoff.csv, and a second run applies the release bars
# against them (signoff refuses both in one run), one run at a time. Each level's
# output is printed whole once its branch has ended. PROJECT_CHECKS and
# ECO_CHECKS name the make targets of the project's checks; each runs after
# its level's sign-off run, whatever the verdict.
#
# The frozen block's stages are redone where their inputs' content differs
# from their stamps, as every make target's are, so that from an empty
# build folder the run is a clean one, and a run stopped at the end of a
# session goes on from its last finished stage when make signoff is started
# again on the same commit (runs/signoff.csv, which a record run of the
# first part may have rewritten, is the one file allowed to differ). The
# ECO level's folders, the views and every sign-off run start over each
# time. At this machine's router speed a clean
# run takes longer than one session (runs/release_1_1_trials.rst, section 9).
SIGNOFF_WORK   := build/kildare_tlb
PROJECT_CHECKS ?= check_floorplan check_floorplan_bad check_routed check_scan check_scan_bad \
                  check_x check_x_bad check_vt check_vt_bad check_reset_outputs \
                  check_reset_outputs_bad check_views check_views_bad check_supply_drc \
                  check_supply_drc_bad
ECO_CHECKS     ?= check_routed check_scan check_vt check_eco_area check_eco_area_bad \
                  check_reset_outputs check_views check_views_bad check_supply_drc

# The ECO's route sessions peak near 29.5 GB (trial eco-12) and a whole
# sign-off run near 15 GB (on run be-15's database), and with both side by
# side run be-14 filled the machine's 47 GiB and used swap. The ECO route
# and every sign-off run therefore take MEMORY_LOCK in turn, whichever
# comes first.
MEMORY_LOCK     = build/signoff/memory.lock
SIGNOFF_LOCKS   = flock build/signoff/record.lock flock $(MEMORY_LOCK)
SIGNOFF_RUN     = $(SIGNOFF_LOCKS) signoff run --record

.PHONY: signoff_frozen signoff_eco write_views

signoff:
	@if [ -n "$$(git status --porcelain -- . ':!runs/signoff.csv')" ]; then \
	  echo "signoff: the checkout differs from its commit; sign-off builds from committed files only" >&2; \
	  false; \
	fi
	rm -rf $(ECO_WORK) $(ECO_SYNTH_WORK) build/eco build/signoff
	mkdir -p build/signoff
	$(MAKE) final WORK=$(SIGNOFF_WORK)
	$(MAKE) -k -j2 --output-sync=target signoff_frozen signoff_eco

signoff_frozen:
	mkdir -p build/signoff
	$(MAKE) views WORK=$(SIGNOFF_WORK)
	status=0; \
	$(SIGNOFF_RUN) signoff/kildare_tlb.toml --out build/signoff/full || status=1; \
	$(SIGNOFF_LOCKS) signoff run --release signoff/kildare_tlb.toml \
	  --out build/signoff/full_release || status=1; \
	for check in $(PROJECT_CHECKS); do \
	  $(MAKE) $$check WORK=$(SIGNOFF_WORK) || status=1; \
	done; \
	exit $$status

signoff_eco:
	mkdir -p build/signoff
	$(MAKE) eco_synth
	$(MAKE) eco_parity
	$(MAKE) eco_gds
	$(MAKE) write_views WORK=$(ECO_WORK)
	status=0; \
	$(SIGNOFF_RUN) signoff/kildare_tlb_eco.toml --out build/signoff/eco || status=1; \
	$(SIGNOFF_LOCKS) signoff run --release signoff/kildare_tlb_eco.toml \
	  --out build/signoff/eco_release || status=1; \
	for check in $(ECO_CHECKS); do \
	  $(MAKE) $$check WORK=$(ECO_WORK) || status=1; \
	done; \
	exit $$status

# Reports and checks read the placed database as it stands, so that they never
# rebuild it; make place first.
report:
	$(ORFS) run RUN_SCRIPT=flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_6_report_place

picture:
	RESULTS_DIR=$(RESULTS) PICTURE_BOXES=$(WORK)/picture_boxes.txt \
	  openroad -no_init -exit flow/scripts/place_picture.tcl
	PICTURE_BOXES=$(WORK)/picture_boxes.txt PICTURE=runs/kildare_tlb_place.png \
	  klayout -zz -r flow/scripts/place_picture.py

# The routed picture of the final database in WORK. The ECO level's, made
# with WORK=build/kildare_tlb_eco, goes to runs/kildare_tlb_eco_route.png and
# marks the spare gates that the ECO's netlist step used (PICTURE_ECO_REPORT)
# and the cells that the ECO's start database lacks (PICTURE_ECO_START).
ECO_PICTURE         = $(filter $(abspath $(ECO_WORK)),$(abspath $(WORK)))
ROUTE_PICTURE      ?= runs/kildare_tlb$(if $(ECO_PICTURE),_eco)_route.png
PICTURE_ECO_REPORT ?= $(if $(ECO_PICTURE),$(REPORTS)/5_4_eco_parity.rpt)
PICTURE_ECO_START  ?= $(if $(ECO_PICTURE),$(RESULTS)/5_4_eco_start.odb)

route_picture:
	@test -n "$(PICTURE_RUN)" || { echo "route_picture: set PICTURE_RUN to the run's name"; exit 1; }
	RESULTS_DIR=$(RESULTS) PICTURE_GEOMETRY=$(WORK)/route_picture.txt \
	  $(if $(PICTURE_ECO_REPORT),PICTURE_ECO_REPORT=$(PICTURE_ECO_REPORT)) \
	  $(if $(PICTURE_ECO_START),PICTURE_ECO_START=$(PICTURE_ECO_START)) \
	  openroad -no_init -exit flow/scripts/route_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_GEOMETRY=$(WORK)/route_picture.txt PICTURE_RUN=$(PICTURE_RUN) \
	  PICTURE=$(ROUTE_PICTURE) klayout -z -nc -rx -r flow/scripts/route_picture.py

# ---------------------------------------------------------------- checks
check_floorplan:
	$(ORFS) run RUN_SCRIPT=flow/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_7_check_floorplan

# The same targets on the routed database.
check_routed:
	$(ORFS) run RUN_SCRIPT=flow/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=6_7_check_floorplan \
	  CHECK_ODB=$(CURDIR)/$(RESULTS)/6_final.odb

# The check must fail on a pin-order file with two pins swapped, and for that
# reason alone.
check_floorplan_bad:
	if $(ORFS) run RUN_SCRIPT=flow/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_8_check_floorplan_bad \
	    PIN_ORDER_FILE=$(CURDIR)/tests/cases/pins_swapped.pins > $(WORK)/check_floorplan_bad.log 2>&1; \
	  then false; fi
	grep "^MISS  south edge order" $(WORK)/check_floorplan_bad.log

# The flow's ASAP7 deck on V7, M8, V8 and M9 over the whole die, since the
# sign-off's drc reads some windows of it: on the final GDS, and on the
# floorplan's supply grid before a GDS exists.
check_supply_drc:
	signoff/scripts/supply_drc.sh $(RESULTS)/6_final.gds $(WORK)/checks/supply_drc

check_supply_drc_floorplan:
	signoff/scripts/supply_drc.sh $(RESULTS)/2_floorplan.odb $(WORK)/checks/supply_drc_floorplan

check_supply_drc_bad:
	@mkdir -p $(WORK)/checks
	if signoff/scripts/supply_drc.sh tests/cases/supply_m8_jog.txt $(WORK)/checks/supply_drc_bad \
	    > $(WORK)/checks/supply_drc_bad.log 2>&1; then false; fi
	grep "^MISS  M8.L.1 " $(WORK)/checks/supply_drc_bad.log
	grep "^MISS  M8.S.1 " $(WORK)/checks/supply_drc_bad.log

# ---------------------------------------------------------------- own checks
# What signoff does not judge: scan shift through every chain, unknown control
# outputs after reset, and the SLVT share. They read the most advanced
# database that exists, the placed one until the final one is written.
OWN_CHECKS := check_scan check_x check_vt check_reset_outputs
CHECK_DB    = $(lastword $(wildcard $(RESULTS)/3_place.odb $(RESULTS)/6_final.odb))
REPORTS    := $(WORK)/reports/asap7/kildare_tlb/base
CHECK_OUT  := $(WORK)/checks

.PHONY: $(OWN_CHECKS) check_scan_bad check_x_bad check_vt_bad check_eco_area check_eco_area_bad \
        check_reset_outputs_bad

check_scan:
	signoff/scripts/scan_shift.sh "$(CHECK_DB)" $(REPORTS)/scan_chains.txt $(CHECK_OUT)/scan_shift

check_x:
	signoff/scripts/xcheck.sh $(CHECK_OUT)/xcheck

check_vt:
	DATABASE="$(CHECK_DB)" openroad -no_init -no_splash -threads 4 -exit signoff/scripts/vt_share.tcl

# Ready and valid outputs at a core reset on the netlist, in functional and
# test mode, as signoff's gatesim runs of the bench cannot judge them
# (signoff/pending).
check_reset_outputs:
	signoff/scripts/reset_outputs.sh "$(CHECK_DB)" $(CHECK_OUT)/reset_outputs

# The ECO may grow the frozen database's cell area by at most 1%.
ECO_AREA_FROZEN ?= $(ECO_FROZEN)/6_final.odb
ECO_AREA_DB     ?= $(ECO_RESULTS)/6_final.odb

check_eco_area:
	signoff/scripts/eco_area.sh $(ECO_AREA_FROZEN) $(ECO_AREA_DB)

# Each check must fail on its bad case, and for that reason alone. Without
# the lockup latch chain 0 shifts in phase and loses a stage once cfg_clk is
# early.
check_scan_bad:
	@mkdir -p $(CHECK_OUT)
	if signoff/scripts/scan_shift.sh "$(CHECK_DB)" $(REPORTS)/scan_chains.txt $(CHECK_OUT)/scan_shift_bad \
	    tests/cases/scan_broken_chains.tcl > $(CHECK_OUT)/scan_shift_bad.log 2>&1; then false; fi
	grep -E '^ +0 .* pass$$' $(CHECK_OUT)/scan_shift_bad/shift_0.log
	grep -E '^ +0 .* MISS$$' $(CHECK_OUT)/scan_shift_bad/shift_-3000.log
	grep -E '^ +5 .* MISS$$' $(CHECK_OUT)/scan_shift_bad/shift_0.log

check_x_bad:
	@mkdir -p $(CHECK_OUT)
	if signoff/scripts/xcheck.sh $(CHECK_OUT)/xcheck_bad tests/cases/xcheck_reset_lost.sv \
	    > $(CHECK_OUT)/xcheck_bad.log 2>&1; then false; fi
	grep "^XCHECK FAIL unknown control outputs" $(CHECK_OUT)/xcheck_bad.log

check_eco_area_bad:
	@mkdir -p $(CHECK_OUT)
	if signoff/scripts/eco_area.sh $(ECO_AREA_FROZEN) $(ECO_AREA_DB) tests/cases/eco_area_grow.tcl \
	    > $(CHECK_OUT)/eco_area_bad.log 2>&1; then false; fi
	grep "^MISS  ECO cell area .* more than 1.0%" $(CHECK_OUT)/eco_area_bad.log

check_reset_outputs_bad:
	@mkdir -p $(CHECK_OUT)
	if signoff/scripts/reset_outputs.sh "$(CHECK_DB)" $(CHECK_OUT)/reset_outputs_bad \
	    tests/cases/reset_outputs_ungated.tcl > $(CHECK_OUT)/reset_outputs_bad.log 2>&1; then false; fi
	grep "^RESET FAIL test_mode 1: outputs high 1 ps after rst_n fell: lsu_req_ready$$" \
	  $(CHECK_OUT)/reset_outputs_bad.log

check_vt_bad:
	@mkdir -p $(CHECK_OUT)
	if DATABASE="$(CHECK_DB)" EDIT_TCL=tests/cases/vt_all_to_slvt.tcl \
	    openroad -no_init -no_splash -threads 4 -exit signoff/scripts/vt_share.tcl \
	    > $(CHECK_OUT)/vt_share_bad.log 2>&1; then false; fi
	grep "^MISS  SLVT share" $(CHECK_OUT)/vt_share_bad.log

# ---------------------------------------------------------------- ECO level sources
# The frozen rtl/, tb/, model/, tests/ and design.json stay as they are. The
# ECO level is a copy of them with every patch in eco/ applied, built afresh
# in a scratch folder and moved into place only once all patches apply.
# signoff reads the paths in design.json from the project's root, so the
# copy's design.json is pointed at the copy after the patches.
ECO_SRC     := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco_src

eco_src:
	@test -n "$(ECO_PATCHES)" || { echo "eco_src: no patch in eco/" >&2; exit 1; }
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -R rtl tb model tests design.json $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    -d $(ECO_SRC).new -i $(CURDIR)/$$patch || exit 1; \
	done
	sed -i -E 's#"((rtl|tb|model|tests)(/[^"]*)?)"( *[],]| *$$)#"$(ECO_SRC)/\1"\4#' $(ECO_SRC).new/design.json
	rm -rf $(ECO_SRC)
	mv $(ECO_SRC).new $(ECO_SRC)

# ---------------------------------------------------------------- ECO level: parity change
# The patched RTL is synthesised with the flow's own settings in a folder of
# its own, as the netlist that sign-off compares the ECO database with. The
# ECO script finds and makes the change on a copy of the frozen routed
# database in a third folder, so these targets never rebuild a frozen stage;
# make final builds the frozen database first.
ECO_SYNTH_WORK    := build/kildare_tlb_eco_synth
ECO_WORK          := build/kildare_tlb_eco
ECO_FROZEN_WORK   := build/kildare_tlb
ECO_FROZEN        := $(ECO_FROZEN_WORK)/results/asap7/kildare_tlb/base
ECO_RESULTS       := $(ECO_WORK)/results/asap7/kildare_tlb/base
ECO_SYNTH_NETLIST := $(ECO_SYNTH_WORK)/results/asap7/kildare_tlb/base/1_2_yosys.v

# Threads of the incremental route, and how far a new gate may be from the
# spare gate that takes its place, in um. The P1 to P3 registers lie 31 um
# or more from the spares of the four western channels, which are left.
# 14 threads, as trial eco-12 ran (runs/eco_runs.rst, section 5): its route
# sessions peaked near 29.5 GB, and no sign-off run goes beside them.
ECO_CORES       ?= 14
ECO_SPARE_REACH ?= 30

# Route rounds of each pass of the ECO's route, and timing steps on its
# extracted database between passes (flow/scripts/eco_route.sh). Each
# timing step's changes cost a whole route (1 h 40 min on 14 threads in
# run be-23), so there is one; the setup and hold swaps after the last
# pass change no wire.
ECO_PARITY_ROUTE_ROUNDS  ?= 5
ECO_PARITY_TIMING_STEPS  ?= 1

# 1: the first round of each pass routes every signal net again on its
# guides, beside no fixed or held wire; 0: it routes the changed nets alone.
ECO_PARITY_ROUTE_WHOLE   ?= 1

ECO_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CONFIG) DONT_USE_CELLS='$(DONT_USE)'

.PHONY: eco_synth eco_parity eco_gds

eco_synth: eco_src
	$(MAKE) eco_netlist

# The patched RTL as it stands in build/eco/src, without copying it afresh,
# so that CI can synthesise it while the function checks read the copy.
.PHONY: eco_netlist
eco_netlist:
	rm -rf $(ECO_SYNTH_WORK)
	$(ECO_ORFS) WORK_HOME=$(ECO_SYNTH_WORK) \
	  VERILOG_FILES="$(abspath $(ECO_SRC))/rtl/kildare_tlb_pkg.sv \
	    $$(ls $(abspath $(ECO_SRC))/rtl/*.sv | grep -v /kildare_tlb_pkg.sv | sort | tr '\n' ' ')" \
	  do-yosys-canonicalize do-yosys do-1_synth

# The ECO adds no flop and no scan connection, so the scan check of the ECO
# database reads the frozen block's chain list, which is copied beside it.
eco_parity:
	@test -f $(ECO_FROZEN)/6_final.odb || { echo "eco_parity: no frozen database, make final first" >&2; exit 1; }
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_FROZEN)/6_final.odb $(ECO_RESULTS)/5_4_eco_start.odb
	cp $(ECO_FROZEN)/6_final.sdc $(ECO_RESULTS)/5_4_eco_start.sdc
	cp $(ECO_FROZEN)/6_final.spef $(ECO_RESULTS)/5_4_eco_start.spef
	cp $(ECO_FROZEN_WORK)/floorplan.mk $(ECO_WORK)/
	mkdir -p $(ECO_WORK)/reports/asap7/kildare_tlb/base
	cp $(ECO_FROZEN_WORK)/reports/asap7/kildare_tlb/base/scan_chains.txt $(ECO_WORK)/reports/asap7/kildare_tlb/base/
	$(ECO_ORFS) WORK_HOME=$(ECO_WORK) NUM_CORES=$(ECO_CORES) ECO_SPARE_REACH=$(ECO_SPARE_REACH) \
	  run RUN_SCRIPT=flow/scripts/eco_parity.tcl RUN_LOG_NAME_STEM=5_4_eco_parity
	mkdir -p $(dir $(MEMORY_LOCK))
	flock $(MEMORY_LOCK) flow/scripts/eco_route.sh $(ECO_RESULTS) $(ECO_PARITY_ROUTE_ROUNDS) $(ECO_PARITY_TIMING_STEPS) \
	  $(ECO_PARITY_ROUTE_WHOLE) \
	  $(ECO_ORFS) WORK_HOME=$(ECO_WORK) NUM_CORES=$(ECO_CORES) run

# The final stage's reports, netlist, SPEF and GDS of the ECO database.
eco_gds:
	@test -f $(ECO_RESULTS)/5_route.odb || { echo "eco_gds: no ECO database, make eco_parity first" >&2; exit 1; }
	$(ECO_ORFS) WORK_HOME=$(ECO_WORK) do-finish do-gds

# ---------------------------------------------------------------- models and tests
model:
	model/run_models.sh

# The function checks run beside the flow; each signoff run has its own out
# folder, since a run empties it. Coverage joined them at RTL freeze.
CI_CHECKS := lock,design,bench,mutants,coverage

test:
	@mkdir -p build/ci
	rm -f build/ci/function.rc build/ci/eco_function.rc build/ci/eco_early.rc
	( signoff run signoff/kildare_tlb.toml --only $(CI_CHECKS) --out build/ci/function; \
	  echo $$? > build/ci/function.rc ) > build/ci/function.log 2>&1 &
	$(MAKE) eco_src
	( signoff run signoff/kildare_tlb_eco.toml --only $(CI_CHECKS) --out build/ci/eco_function; \
	  echo $$? > build/ci/eco_function.rc ) > build/ci/eco_function.log 2>&1 &
	( $(MAKE) eco_netlist && \
	  signoff run signoff/kildare_tlb_eco.toml --early $(ECO_SYNTH_NETLIST) --out build/ci/eco_early; \
	  echo $$? > build/ci/eco_early.rc ) > build/ci/eco_early.log 2>&1 &
	$(MAKE) place
	$(MAKE) check_floorplan
	$(MAKE) check_floorplan_bad
	$(MAKE) check_supply_drc_floorplan
	$(MAKE) check_supply_drc_bad
	signoff run signoff/kildare_tlb.toml --early $(RESULTS)/3_place.odb --out build/ci/early
	@while [ ! -f build/ci/eco_early.rc ]; do sleep 10; done
	cat build/ci/eco_early.log
	test "$$(cat build/ci/eco_early.rc)" = 0
	@while [ ! -f build/ci/function.rc ] || [ ! -f build/ci/eco_function.rc ]; do sleep 10; done
	cat build/ci/function.log build/ci/eco_function.log
	test "$$(cat build/ci/function.rc)" = 0
	test "$$(cat build/ci/eco_function.rc)" = 0

clean:
	rm -rf $(WORK)

FORCE:
