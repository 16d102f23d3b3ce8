# Hand-off views of the routed macro, included by flow/flow.mk

FLOW_VIEWS := $(FLOW_BUILD)/views
VIEW_LIBS := $(FLOW_VIEWS)/popa_fdp_slow_1p08V_125C.lib $(FLOW_VIEWS)/popa_fdp_fast_1p32V_m40C.lib
VIEW_SDCS := $(FLOW_VIEWS)/popa_fdp.func.sdc $(FLOW_VIEWS)/popa_fdp.shift.sdc
VIEW_FILES := $(FLOW_VIEWS)/popa_fdp.gds $(FLOW_VIEWS)/popa_fdp.lef $(VIEW_LIBS) \
	$(FLOW_VIEWS)/popa_fdp.v $(FLOW_VIEWS)/popa_fdp_pwr.v $(FLOW_VIEWS)/popa_fdp.spef $(VIEW_SDCS) \
	$(FLOW_VIEWS)/popa_fdp_pin_order.txt
define OPENROAD_VIEW
@mkdir -p $(FLOW_LOGS) $(FLOW_VIEWS)
$(call OPENROAD_STAGE,views,$(1),_$(2))
endef

.PHONY: views check-views

views: $(VIEW_FILES)

# Input stamps
# Views that read the constraints have a stamp of their own, so that an SDC change leaves the
# layout views alone.
$(FLOW_STAMPS)/views.md5: $(FLOW_BUILD)/final.odb $(FLOW_DIR)/views.tcl
$(FLOW_STAMPS)/views_timing.md5: $(FLOW_BUILD)/final.odb $(FLOW_DIR)/views.tcl $(FLOW_CONSTRAINTS)

# Views
$(FLOW_VIEWS)/popa_fdp.gds: $(FLOW_BUILD)/final.gds
	@mkdir -p $(@D)
	@test -s $< || { echo "$< is empty"; exit 1; }
	cp $< $@.partial && mv $@.partial $@

$(FLOW_VIEWS)/popa_fdp.lef: $(FLOW_STAMPS)/views.md5
	$(call OPENROAD_VIEW,FLOW_VIEW=lef,lef)

$(FLOW_VIEWS)/popa_fdp_slow_1p08V_125C.lib: $(FLOW_STAMPS)/views_timing.md5
	$(call OPENROAD_VIEW,FLOW_VIEW=lib FLOW_CORNER=slow,slow)

$(FLOW_VIEWS)/popa_fdp_fast_1p32V_m40C.lib: $(FLOW_STAMPS)/views_timing.md5
	$(call OPENROAD_VIEW,FLOW_VIEW=lib FLOW_CORNER=fast,fast)

$(FLOW_VIEWS)/popa_fdp.v $(FLOW_VIEWS)/popa_fdp_pwr.v &: $(FLOW_STAMPS)/views.md5
	$(call OPENROAD_VIEW,FLOW_VIEW=netlist,netlist)

$(FLOW_VIEWS)/popa_fdp.spef: $(FLOW_STAMPS)/views.md5
	$(call OPENROAD_VIEW,FLOW_VIEW=spef,spef)

$(FLOW_VIEWS)/popa_fdp.%.sdc: $(FLOW_STAMPS)/views_timing.md5
	$(call OPENROAD_VIEW,FLOW_VIEW=sdc FLOW_MODE=$*,sdc_$*)

$(FLOW_VIEWS)/popa_fdp_pin_order.txt: $(FLOW_STAMPS)/views.md5
	$(call OPENROAD_VIEW,FLOW_VIEW=pins,pins)

# The self-test must see broken copies of a sample view set rejected before the views are checked.
check-views: $(VIEW_FILES)
	python3 $(FLOW_ROOT)/scripts/check_views.py --selftest $(FLOW_BUILD)/selftest/views
	python3 $(FLOW_ROOT)/scripts/check_views.py $(FLOW_VIEWS)
