# Popa-FDP implementation flow, included by the top Makefile (or make -f flow/flow.mk)

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(FLOW_ROOT)/flow
FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
FLOW_THREADS ?= 8
FLOW_DESIGN ?= $(FLOW_ROOT)/design.json
FLOW_DESIGN_KEY = $(if $(wildcard $(FLOW_DESIGN)),$(addprefix $(FLOW_ROOT)/,$(shell python3 -c \
	'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(FLOW_DESIGN) $(1))))
FLOW_RTL ?= $(call FLOW_DESIGN_KEY,files)
FLOW_INCLUDE ?= $(call FLOW_DESIGN_KEY,inc)
FLOW_LOGS := $(FLOW_BUILD)/logs
export FLOW_ROOT FLOW_DIR FLOW_BUILD FLOW_THREADS FLOW_RTL FLOW_INCLUDE

FLOW_CONSTRAINTS := $(FLOW_ROOT)/constraints/popa_fdp.func.sdc $(FLOW_ROOT)/constraints/popa_fdp.shift.sdc
FLOW_COMMON := $(FLOW_DIR)/libs.tcl $(FLOW_CONSTRAINTS)
OPENROAD_STAGE = cd $(FLOW_ROOT) && $(2) openroad -no_init -exit $(FLOW_DIR)/$(1).tcl > $(FLOW_LOGS)/$(1)$(3).log 2>&1 \
	|| { tail -20 $(FLOW_LOGS)/$(1)$(3).log; exit 1; }

.PHONY: synth floorplan place ci-flow check-floorplan

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
place: $(FLOW_BUILD)/place.odb

$(FLOW_BUILD)/synth.v: $(FLOW_RTL) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc.script
	mkdir -p $(FLOW_LOGS) $(FLOW_BUILD)/reports
	cd $(FLOW_ROOT) && yosys -c $(FLOW_DIR)/synth.tcl > $(FLOW_LOGS)/synth.log 2>&1 || { tail -20 $(FLOW_LOGS)/synth.log; exit 1; }

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/synth.v $(FLOW_DIR)/floorplan.tcl $(FLOW_COMMON)
	$(call OPENROAD_STAGE,floorplan)

$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/floorplan.odb $(FLOW_DIR)/scan.tcl
	$(call OPENROAD_STAGE,scan)

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/scan.odb $(FLOW_DIR)/pdn.tcl
	$(call OPENROAD_STAGE,pdn)

$(FLOW_BUILD)/global_place.odb: $(FLOW_BUILD)/pdn.odb $(FLOW_DIR)/global_place.tcl
	$(call OPENROAD_STAGE,global_place)

$(FLOW_BUILD)/stitch.odb: $(FLOW_BUILD)/global_place.odb $(FLOW_DIR)/stitch.tcl
	$(call OPENROAD_STAGE,stitch)

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/stitch.odb $(FLOW_DIR)/place.tcl
	$(call OPENROAD_STAGE,place)

# CI: synthesis through global placement and scan stitching, held to the constraints in both
# modes, then to the floorplan and scan targets
ci-flow: $(FLOW_BUILD)/stitch.odb
	$(call OPENROAD_STAGE,checks,FLOW_MODE=func,_func)
	$(call OPENROAD_STAGE,checks,FLOW_MODE=shift,_shift)

check-floorplan: $(FLOW_BUILD)/stitch.odb
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --selftest $(FLOW_BUILD)/selftest
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py $(FLOW_BUILD)/stitch.def $(FLOW_BUILD)/first_placement.json
