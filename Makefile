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

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(WORK) DONT_USE_CELLS='$(DONT_USE)'

RTL := rtl/kildare_tlb_pkg.sv $(filter-out rtl/kildare_tlb_pkg.sv,$(sort $(wildcard rtl/*.sv)))

SYNTH_INPUTS     := $(RTL) flow/constraints/kildare_tlb_func.sdc \
                    $(CONFIG)\#design $(CONFIG)\#corners $(CONFIG)\#synthesis
FLOORPLAN_INPUTS := $(STAMPS)/synth $(CONFIG)\#floorplan flow/pins/kildare_tlb.pins \
                    flow/scripts/floorplan_size.tcl flow/scripts/scan_replace.tcl \
                    flow/scripts/place_pins.tcl flow/scripts/macro_place.tcl flow/scripts/pdn.tcl \
                    flow/scripts/pdn_mesh.tcl
PLACE_INPUTS     := $(STAMPS)/floorplan $(CONFIG)\#placement flow/scripts/scan_stitch.tcl

.PHONY: all synth floorplan place report picture check_floorplan check_floorplan_bad model test clean FORCE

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

# Reports and checks read the placed database as it stands, so that they never
# rebuild it; make place first.
report:
	$(ORFS) run RUN_SCRIPT=flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_6_report_place

picture:
	RESULTS_DIR=$(RESULTS) PICTURE_BOXES=$(WORK)/picture_boxes.txt \
	  openroad -no_init -exit flow/scripts/place_picture.tcl
	PICTURE_BOXES=$(WORK)/picture_boxes.txt PICTURE=runs/kildare_tlb_place.png \
	  klayout -zz -r flow/scripts/place_picture.py

# ---------------------------------------------------------------- checks
check_floorplan:
	$(ORFS) run RUN_SCRIPT=flow/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_7_check_floorplan

# The check must fail on a pin-order file with two pins swapped, and for that
# reason alone.
check_floorplan_bad:
	if $(ORFS) run RUN_SCRIPT=flow/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_8_check_floorplan_bad \
	    PIN_ORDER_FILE=$(CURDIR)/tests/cases/pins_swapped.pins > $(WORK)/check_floorplan_bad.log 2>&1; \
	  then false; fi
	grep "^MISS  south edge order" $(WORK)/check_floorplan_bad.log

# ---------------------------------------------------------------- models and tests
model:
	model/run_models.sh

# The function checks run beside the flow; each signoff run has its own out
# folder, since a run empties it.
CI_CHECKS := lock,design,bench,mutants

test:
	@mkdir -p build/ci
	rm -f build/ci/function.rc
	( signoff run signoff/kildare_tlb.toml --only $(CI_CHECKS) --out build/ci/function; \
	  echo $$? > build/ci/function.rc ) > build/ci/function.log 2>&1 &
	$(MAKE) place
	$(MAKE) check_floorplan
	$(MAKE) check_floorplan_bad
	signoff run signoff/kildare_tlb.toml --early $(RESULTS)/3_place.odb --out build/ci/early
	@while [ ! -f build/ci/function.rc ]; do sleep 10; done
	cat build/ci/function.log
	test "$$(cat build/ci/function.rc)" = 0

clean:
	rm -rf $(WORK)

FORCE:
