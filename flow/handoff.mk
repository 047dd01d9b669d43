HANDOFF = $(WORK)/handoff
HANDOFF_DB = $(RESULTS)/6_final.odb
HANDOFF_CORNERS = slow typ fast

HANDOFF_VIEWS = $(HANDOFF)/olmv.gds $(HANDOFF)/olmv.lef $(HANDOFF)/olmv.v $(HANDOFF)/olmv_pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/olmv_$(corner).spef $(HANDOFF)/olmv_$(corner).lib) \
  $(HANDOFF)/func.sdc $(HANDOFF)/shift.sdc

HANDOFF_SESSION = HANDOFF_DB=$(abspath $(HANDOFF_DB)) HANDOFF_OUT=$(abspath $@) \
  $(OPENROAD) -no_init -exit flow/handoff.tcl

handoff: $(HANDOFF_VIEWS)
	$(PYTHON) scripts/check_withdrawn.py --work $(WORK) --stage handoff

$(HANDOFF)/olmv.gds: $(STAMPS)/final.done
	@mkdir -p $(HANDOFF)
	cp $(RESULTS)/6_final.gds $@

$(HANDOFF)/olmv.lef: $(STAMPS)/final.done flow/handoff.tcl
	@mkdir -p $(HANDOFF)
	HANDOFF_VIEW=lef $(HANDOFF_SESSION)

$(HANDOFF)/olmv.v: $(STAMPS)/final.done flow/handoff.tcl
	@mkdir -p $(HANDOFF)
	HANDOFF_VIEW=netlist $(HANDOFF_SESSION)

# with supply pins and physical cells
$(HANDOFF)/olmv_pg.v: $(STAMPS)/final.done flow/handoff.tcl
	@mkdir -p $(HANDOFF)
	HANDOFF_VIEW=lvs_netlist $(HANDOFF_SESSION)

$(HANDOFF)/olmv_%.spef: $(STAMPS)/final.done flow/handoff.tcl
	@mkdir -p $(HANDOFF)
	HANDOFF_VIEW=spef HANDOFF_CORNER=$* $(HANDOFF_SESSION)

# functional mode
$(HANDOFF)/olmv_%.lib: $(HANDOFF)/olmv_%.spef $(HANDOFF)/func.sdc flow/handoff.tcl
	HANDOFF_VIEW=liberty HANDOFF_CORNER=$* HANDOFF_SPEF=$(abspath $<) HANDOFF_SDC=$(abspath $(HANDOFF)/func.sdc) \
	  $(HANDOFF_SESSION)

# mode constraints as plain commands
$(HANDOFF)/%.sdc: constraints/%.sdc constraints/olmv.sdc $(STAMPS)/final.done flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF)
	HANDOFF_DB=$(abspath $(HANDOFF_DB)) HANDOFF_OUT=$(abspath $@) HANDOFF_SDC=$(abspath $<) \
	  $(OPENROAD) -no_init -exit flow/handoff_sdc.tcl
