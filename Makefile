# thread counts at which results repeat: NUM_CORES as in runs r19 to r48,
# ROUTE_CORES as in run r48 (8 in runs r19 to r47)
NUM_CORES ?= 7
ROUTE_CORES ?= 14
WORK ?= build/flow
RTL ?= $(sort $(wildcard rtl/*.sv))
SDC ?= constraints/flow.sdc

PYTHON ?= python3
OPENROAD ?= openroad

RESULTS = $(WORK)/results/ihp-sg13g2/olmv/base
STAMPS = $(WORK)/stamps

ORFS_ARGS = --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(WORK)) \
  VERILOG_FILES="$(abspath $(RTL))" \
  SDC_FILE=$(abspath $(SDC))
ORFS = $(MAKE) $(ORFS_ARGS) NUM_CORES=$(NUM_CORES)
ORFS_ROUTE = $(MAKE) $(ORFS_ARGS) NUM_CORES=$(ROUTE_CORES)

.PHONY: synth floorplan global-place place place-repair cts global-route route eco final handoff check scan-shift clock-report power-sources congestion-map rudy-map picture picture-final ci signoff elapsed clean FORCE

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
global-place: $(STAMPS)/global_place.done
place: $(STAMPS)/place.done
place-repair: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
global-route: $(STAMPS)/global_route.done
route: $(STAMPS)/route.done
final: $(STAMPS)/final.done

# stage inputs
SYNTH_INPUTS = $(RTL) $(SDC) constraints/olmv.sdc $(WORK)/macros.mk flow/config.mk flow/synth.tcl flow/setup.py
FLOORPLAN_INPUTS = $(STAMPS)/synth.sum flow/floorplan.mk flow/floorplan.tcl flow/scan.tcl flow/tracks.tcl \
  flow/fastroute.tcl flow/macros.tcl flow/pins.tcl flow/tapcell.tcl flow/pdn.tcl flow/checks.tcl
PLACE_INPUTS = $(STAMPS)/floorplan.sum flow/place.mk flow/rc.tcl flow/scan_chains.tcl flow/global_place.tcl flow/checks.tcl
CTS_INPUTS = $(STAMPS)/place.sum flow/clock.mk flow/clock_tree.tcl
ROUTE_INPUTS = $(STAMPS)/cts.sum flow/route.mk flow/global_route.tcl
ECO_INPUTS = $(STAMPS)/route.sum flow/eco.tcl flow/clock_skew.tcl flow/skew_plan.tcl flow/handoff.tcl flow/hold_check.tcl
FINAL_INPUTS = $(STAMPS)/eco.sum flow/final_report.tcl

# input checksums
# a checksum file is rewritten only when its inputs' content changes, so a
# stage reruns on new content and never on a new date
define checksum
	@mkdir -p $(STAMPS)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(WORK)/macros.mk: FORCE
	$(PYTHON) flow/setup.py macros $@

$(STAMPS)/synth.sum: $(SYNTH_INPUTS) FORCE
	$(checksum)

$(STAMPS)/floorplan.sum: $(FLOORPLAN_INPUTS) FORCE
	$(checksum)

$(STAMPS)/place.sum: $(PLACE_INPUTS) FORCE
	$(checksum)

$(STAMPS)/cts.sum: $(CTS_INPUTS) FORCE
	$(checksum)

$(STAMPS)/route.sum: $(ROUTE_INPUTS) FORCE
	$(checksum)

$(STAMPS)/eco.sum: $(ECO_INPUTS) FORCE
	$(checksum)

$(STAMPS)/final.sum: $(FINAL_INPUTS) FORCE
	$(checksum)

# stages
$(STAMPS)/synth.done: $(STAMPS)/synth.sum
	$(ORFS) clean_synth
	$(ORFS) synth
	$(PYTHON) flow/setup.py netlist $(RESULTS)/1_2_yosys.v
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sum | $(STAMPS)/synth.done
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	touch $@

$(STAMPS)/global_place.done: $(STAMPS)/place.sum | $(STAMPS)/floorplan.done
	$(ORFS) clean_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# the tree starts from the repaired placement
$(STAMPS)/place.done: $(STAMPS)/global_place.done
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	touch $@

$(STAMPS)/cts.done: $(STAMPS)/cts.sum | $(STAMPS)/place.done
	$(ORFS) clean_cts
	$(ORFS) do-cts
	touch $@

# global routing with its repair
$(STAMPS)/global_route.done: $(STAMPS)/route.sum | $(STAMPS)/cts.done
	$(ORFS) clean_route
	$(ORFS) do-5_1_grt
	touch $@

$(STAMPS)/route.done: $(STAMPS)/global_route.done
	$(ORFS_ROUTE) do-5_2_route
	touch $@

# eco repair
# the fill step is redone from 5_2_route.odb with flow/eco.tcl ahead of the
# fill cells, so the repair works on the routed database
eco: $(STAMPS)/eco.done

# both corners extracted at once, each in its own folder for its olmv.totCap
$(STAMPS)/eco.done: $(STAMPS)/eco.sum | $(STAMPS)/route.done
	pids=; for corner in slow fast; do \
	  mkdir -p $(abspath $(WORK))/extract/$$corner; \
	  (cd $(abspath $(WORK))/extract/$$corner && \
	    HANDOFF_VIEW=spef HANDOFF_CORNER=$$corner HANDOFF_DB=$(abspath $(RESULTS))/5_2_route.odb \
	    HANDOFF_OUT=$(abspath $(RESULTS))/5_2_route_$$corner.spef $(OPENROAD) -no_init -exit $(CURDIR)/flow/handoff.tcl) & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || exit 1; done
	$(ORFS_ROUTE) PRE_FILLCELL_TCL=$(CURDIR)/flow/eco.tcl do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(STAMPS)/final.done: $(STAMPS)/final.sum | $(STAMPS)/eco.done
	$(ORFS) clean_finish
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

include flow/handoff.mk

# floorplan and scan targets
check: $(STAMPS)/place.done
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(RESULTS)/3_place.odb

# shift simulation on the stitched placement
scan-shift: | $(STAMPS)/global_place.done
	$(PYTHON) scripts/scan_shift.py $(RESULTS)/3_3_place_gp.odb --build build/scan-shift --threads 2

# clock tree figures
clock-report: $(STAMPS)/cts.done
	$(PYTHON) scripts/clock_tree.py $(RESULTS)/4_cts.odb --json $(WORK)/clock_tree.json

# static drop feed points, written again from each floorplan so that the
# sign-off's drop analysis is fed where the chip grid can reach
power-sources: $(STAMPS)/floorplan.done
	$(OPENROAD) -python -exit scripts/power_sources.py $(RESULTS)/2_floorplan.odb signoff/power_sources.toml

# global routing overflow map
congestion-map: $(STAMPS)/global_route.done
	$(OPENROAD) -python -exit scripts/congestion_map.py $(RESULTS)/5_1_grt.odb \
	  $(WORK)/reports/ihp-sg13g2/olmv/base/congestion.rpt $(WORK)/congestion.ppm
	convert $(WORK)/congestion.ppm -resize 600x $(WORK)/congestion.png

picture: $(STAMPS)/place.done
	PICTURE_DB=$(RESULTS)/3_place.odb PICTURE_PNG=$(WORK)/olmv_place.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/picture.tcl
	convert $(WORK)/olmv_place.png -resize 800x -colors 64 $(WORK)/olmv_place_small.png

# wire demand of the placement, the map by which floorplan trials are compared
rudy-map: $(STAMPS)/place.done
	PICTURE_DB=$(RESULTS)/3_place.odb PICTURE_PNG=$(WORK)/olmv_rudy.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/rudy.tcl
	convert $(WORK)/olmv_rudy.png -resize 800x -colors 64 $(WORK)/olmv_rudy_small.png

picture-final: $(STAMPS)/final.done
	PICTURE_DB=$(RESULTS)/6_final.odb PICTURE_PNG=$(WORK)/olmv_final.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/picture.tcl
	convert $(WORK)/olmv_final.png -resize 800x -colors 64 $(WORK)/olmv_final_small.png

# landing checks
ci:
	NUM_CORES=$(NUM_CORES) scripts/ci.sh

# full build and sign-off
signoff: $(STAMPS)/final.done power-sources
	NUM_CORES=$(NUM_CORES) scripts/signoff.sh

elapsed:
	@$(ORFS) elapsed

clean:
	rm -rf $(WORK)
