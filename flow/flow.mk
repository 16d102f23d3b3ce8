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

.PHONY: synth floorplan place cts groute route eco eco2 eco3 eco4 eco5 eco6 eco7 eco8 eco9 eco10 final gds picture place-picture ci-flow check-floorplan check-floorplan-final port-clocks FORCE

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
place: $(FLOW_BUILD)/place.odb
cts: $(FLOW_BUILD)/cts.odb
groute: $(FLOW_BUILD)/groute.odb
route: $(FLOW_BUILD)/route.odb
eco: $(FLOW_BUILD)/eco.odb
eco2: $(FLOW_BUILD)/eco2.odb
eco3: $(FLOW_BUILD)/eco3.odb
eco4: $(FLOW_BUILD)/eco4.odb
eco5: $(FLOW_BUILD)/eco5.odb
eco6: $(FLOW_BUILD)/eco6.odb
eco7: $(FLOW_BUILD)/eco7.odb
eco8: $(FLOW_BUILD)/eco8.odb
eco9: $(FLOW_BUILD)/eco9.odb
eco10: $(FLOW_BUILD)/eco10.odb
final: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds
picture: $(FLOW_BUILD)/layout.png

# Input stamps
# A stage reruns when the content of its inputs changes, not their dates, since a fresh checkout
# dates every file anew. Each stage keeps the md5 sums of its inputs in a stamp, which is
# rewritten only when they differ, and the stage depends on its stamp alone.
FLOW_STAMPS := $(FLOW_BUILD)/stamps

$(FLOW_STAMPS)/%.md5: FORCE
	@mkdir -p $(@D)
	@cd $(FLOW_ROOT) && md5sum $(patsubst $(FLOW_ROOT)/%,%,$(filter-out FORCE,$^)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

$(FLOW_STAMPS)/synth.md5: $(FLOW_RTL) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc.script
$(FLOW_STAMPS)/floorplan.md5: $(FLOW_BUILD)/synth.v $(FLOW_DIR)/floorplan.tcl $(FLOW_COMMON)
$(FLOW_STAMPS)/scan.md5: $(FLOW_BUILD)/floorplan.odb $(FLOW_DIR)/scan.tcl $(FLOW_COMMON)
$(FLOW_STAMPS)/pdn.md5: $(FLOW_BUILD)/scan.odb $(FLOW_DIR)/pdn.tcl $(FLOW_COMMON)
$(FLOW_STAMPS)/global_place.md5: $(FLOW_BUILD)/pdn.odb $(FLOW_DIR)/global_place.tcl $(FLOW_COMMON)
$(FLOW_STAMPS)/stitch.md5: $(FLOW_BUILD)/global_place.odb $(FLOW_DIR)/stitch.tcl $(FLOW_COMMON)
$(FLOW_STAMPS)/place.md5: $(FLOW_BUILD)/stitch.odb $(FLOW_DIR)/place.tcl $(FLOW_COMMON)
$(FLOW_STAMPS)/cts.md5: $(FLOW_BUILD)/place.odb $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/clocks.tcl $(FLOW_COMMON)
$(FLOW_STAMPS)/groute.md5: $(FLOW_BUILD)/cts.odb $(FLOW_DIR)/groute.tcl $(FLOW_DIR)/clocks.tcl $(FLOW_COMMON)
$(FLOW_STAMPS)/route.md5: $(FLOW_BUILD)/groute.odb $(FLOW_DIR)/route.tcl $(FLOW_DIR)/clocks.tcl $(FLOW_COMMON)
$(FLOW_STAMPS)/eco.md5: $(FLOW_BUILD)/route.odb $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_common.tcl $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/port_leaves.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/clocks.tcl $(FLOW_COMMON)
$(FLOW_STAMPS)/eco2.md5: $(FLOW_BUILD)/eco.odb $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_common.tcl $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/port_leaves.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/clocks.tcl $(FLOW_COMMON)
$(FLOW_STAMPS)/eco3.md5: $(FLOW_BUILD)/eco2.odb $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_common.tcl $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/port_leaves.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/clocks.tcl $(FLOW_COMMON)
$(FLOW_STAMPS)/eco4.md5: $(FLOW_BUILD)/eco3.odb $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_common.tcl $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/port_leaves.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/clocks.tcl $(FLOW_COMMON)
$(FLOW_STAMPS)/eco5.md5: $(FLOW_BUILD)/eco4.odb $(FLOW_DIR)/eco_finish.tcl $(FLOW_DIR)/eco_common.tcl $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/clocks.tcl $(FLOW_COMMON)
$(FLOW_STAMPS)/eco6.md5: $(FLOW_BUILD)/eco5.odb $(FLOW_DIR)/eco_detours.tcl $(FLOW_DIR)/eco_guides.py $(FLOW_DIR)/eco_common.tcl $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/clocks.tcl $(FLOW_COMMON)
$(FLOW_STAMPS)/eco7.md5: $(FLOW_BUILD)/eco6.odb $(FLOW_DIR)/eco_detours.tcl $(FLOW_DIR)/eco_guides.py $(FLOW_DIR)/eco_common.tcl $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/clocks.tcl $(FLOW_COMMON)
$(FLOW_STAMPS)/eco8.md5: $(FLOW_BUILD)/eco7.odb $(FLOW_DIR)/eco_detours.tcl $(FLOW_DIR)/eco_guides.py $(FLOW_DIR)/eco_common.tcl $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/clocks.tcl $(FLOW_COMMON)
$(FLOW_STAMPS)/eco9.md5: $(FLOW_BUILD)/eco8.odb $(FLOW_DIR)/eco_slew.tcl $(FLOW_DIR)/eco_guides.py $(FLOW_DIR)/eco_common.tcl $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/clocks.tcl $(FLOW_COMMON)
$(FLOW_STAMPS)/eco10.md5: $(FLOW_BUILD)/eco9.odb $(FLOW_DIR)/eco_skew.tcl $(FLOW_DIR)/eco_common.tcl $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/clocks.tcl $(FLOW_COMMON)
$(FLOW_STAMPS)/final.md5: $(FLOW_BUILD)/eco10.odb $(FLOW_DIR)/final.tcl $(FLOW_COMMON)
$(FLOW_STAMPS)/gds.md5: $(FLOW_BUILD)/final.odb $(FLOW_DIR)/gds.py
$(FLOW_STAMPS)/picture.md5: $(FLOW_BUILD)/final.gds $(FLOW_DIR)/picture.py

# Stages
$(FLOW_BUILD)/synth.v: $(FLOW_STAMPS)/synth.md5
	mkdir -p $(FLOW_LOGS) $(FLOW_BUILD)/reports
	cd $(FLOW_ROOT) && yosys -c $(FLOW_DIR)/synth.tcl > $(FLOW_LOGS)/synth.log 2>&1 || { tail -20 $(FLOW_LOGS)/synth.log; exit 1; }

$(FLOW_BUILD)/%.odb: $(FLOW_STAMPS)/%.md5
	$(call OPENROAD_STAGE,$*)

# The ECO reads the routed database's wires, extracted in a session of their own, and its detailed
# route runs in a session of its own too.
$(FLOW_BUILD)/eco.odb: $(FLOW_STAMPS)/eco.md5
	cd $(FLOW_ROOT) && FLOW_EXTRACT_DB=$(FLOW_BUILD)/route.odb FLOW_EXTRACT_SPEF=$(FLOW_BUILD)/route.spef \
		openroad -no_init -exit $(FLOW_DIR)/extract.tcl > $(FLOW_LOGS)/extract_route.log 2>&1 \
		|| { tail -20 $(FLOW_LOGS)/extract_route.log; exit 1; }
	$(call OPENROAD_STAGE,eco)
	$(call OPENROAD_STAGE,eco_route)

# Each later ECO pass reads the routed result of the pass before and keeps every wire that it does
# not touch. The third pass repairs on the extracted wires of the second's clock edits, which the
# second times without wires (runs/r12_eco_passes.rst).
$(FLOW_BUILD)/eco2.odb: $(FLOW_STAMPS)/eco2.md5
	cd $(FLOW_ROOT) && FLOW_EXTRACT_DB=$(FLOW_BUILD)/eco.odb FLOW_EXTRACT_SPEF=$(FLOW_BUILD)/eco.spef \
		openroad -no_init -exit $(FLOW_DIR)/extract.tcl > $(FLOW_LOGS)/extract_eco.log 2>&1 \
		|| { tail -20 $(FLOW_LOGS)/extract_eco.log; exit 1; }
	$(call OPENROAD_STAGE,eco,FLOW_ECO_PASS=2,2)
	$(call OPENROAD_STAGE,eco_route,FLOW_ECO_PASS=2,2)

$(FLOW_BUILD)/eco3.odb: $(FLOW_STAMPS)/eco3.md5
	cd $(FLOW_ROOT) && FLOW_EXTRACT_DB=$(FLOW_BUILD)/eco2.odb FLOW_EXTRACT_SPEF=$(FLOW_BUILD)/eco2.spef \
		openroad -no_init -exit $(FLOW_DIR)/extract.tcl > $(FLOW_LOGS)/extract_eco2.log 2>&1 \
		|| { tail -20 $(FLOW_LOGS)/extract_eco2.log; exit 1; }
	$(call OPENROAD_STAGE,eco,FLOW_ECO_PASS=3,3)
	$(call OPENROAD_STAGE,eco_route,FLOW_ECO_PASS=3,3)

# The fourth and last pass leaves the clock tree as routed (flow/eco.tcl, clock edits).
$(FLOW_BUILD)/eco4.odb: $(FLOW_STAMPS)/eco4.md5
	cd $(FLOW_ROOT) && FLOW_EXTRACT_DB=$(FLOW_BUILD)/eco3.odb FLOW_EXTRACT_SPEF=$(FLOW_BUILD)/eco3.spef \
		openroad -no_init -exit $(FLOW_DIR)/extract.tcl > $(FLOW_LOGS)/extract_eco3.log 2>&1 \
		|| { tail -20 $(FLOW_LOGS)/extract_eco3.log; exit 1; }
	$(call OPENROAD_STAGE,eco,FLOW_ECO_PASS=4,4)
	$(call OPENROAD_STAGE,eco_route,FLOW_ECO_PASS=4,4)

# The fifth pass buffers the ports and mends what the fourth left on extracted wires
# (flow/eco_finish.tcl).
$(FLOW_BUILD)/eco5.odb: $(FLOW_STAMPS)/eco5.md5
	cd $(FLOW_ROOT) && FLOW_EXTRACT_DB=$(FLOW_BUILD)/eco4.odb FLOW_EXTRACT_SPEF=$(FLOW_BUILD)/eco4.spef \
		openroad -no_init -exit $(FLOW_DIR)/extract.tcl > $(FLOW_LOGS)/extract_eco4.log 2>&1 \
		|| { tail -20 $(FLOW_LOGS)/extract_eco4.log; exit 1; }
	$(call OPENROAD_STAGE,eco_finish,FLOW_ECO_PASS=5,5)
	$(call OPENROAD_STAGE,eco_route,FLOW_ECO_PASS=5,5)

# The sixth pass clocks setup misses with spare time after them one buffer later, routes again the
# nets whose guides reach more than 800 um beyond their pins, with guides held to their pins' box where
# that box misses the SRAMs, and repairs the rest (flow/eco_detours.tcl, flow/eco_guides.py). The
# seventh repeats it on the sixth's extracted result and takes the nets left on their global guides
# round the SRAMs (runs/r16_detours.rst).
$(FLOW_BUILD)/eco6.odb: $(FLOW_STAMPS)/eco6.md5
	cd $(FLOW_ROOT) && FLOW_EXTRACT_DB=$(FLOW_BUILD)/eco5.odb FLOW_EXTRACT_SPEF=$(FLOW_BUILD)/eco5.spef \
		openroad -no_init -exit $(FLOW_DIR)/extract.tcl > $(FLOW_LOGS)/extract_eco5.log 2>&1 \
		|| { tail -20 $(FLOW_LOGS)/extract_eco5.log; exit 1; }
	$(call OPENROAD_STAGE,eco_detours,FLOW_ECO_PASS=6 FLOW_DETOUR_LIMIT=800,6)
	cd $(FLOW_ROOT) && openroad -python -exit $(FLOW_DIR)/eco_guides.py $(FLOW_BUILD)/eco6_guided.odb $(FLOW_BUILD)/eco6_placed.odb 2 50 keep \
		> $(FLOW_LOGS)/eco_guides6.log 2>&1 || { tail -20 $(FLOW_LOGS)/eco_guides6.log; exit 1; }
	$(call OPENROAD_STAGE,eco_route,FLOW_ECO_PASS=6,6)

$(FLOW_BUILD)/eco7.odb: $(FLOW_STAMPS)/eco7.md5
	cd $(FLOW_ROOT) && FLOW_EXTRACT_DB=$(FLOW_BUILD)/eco6.odb FLOW_EXTRACT_SPEF=$(FLOW_BUILD)/eco6.spef \
		openroad -no_init -exit $(FLOW_DIR)/extract.tcl > $(FLOW_LOGS)/extract_eco6.log 2>&1 \
		|| { tail -20 $(FLOW_LOGS)/extract_eco6.log; exit 1; }
	$(call OPENROAD_STAGE,eco_detours,FLOW_ECO_PASS=7 FLOW_DETOUR_LIMIT=800,7)
	cd $(FLOW_ROOT) && openroad -python -exit $(FLOW_DIR)/eco_guides.py $(FLOW_BUILD)/eco7_guided.odb $(FLOW_BUILD)/eco7_placed.odb 2 50 around \
		> $(FLOW_LOGS)/eco_guides7.log 2>&1 || { tail -20 $(FLOW_LOGS)/eco_guides7.log; exit 1; }
	$(call OPENROAD_STAGE,eco_route,FLOW_ECO_PASS=7,7)

# The eighth pass routes nothing again of its own accord: it repairs on the extracted wires of the
# nets that the sixth and seventh passes routed again after their repair.
$(FLOW_BUILD)/eco8.odb: $(FLOW_STAMPS)/eco8.md5
	cd $(FLOW_ROOT) && FLOW_EXTRACT_DB=$(FLOW_BUILD)/eco7.odb FLOW_EXTRACT_SPEF=$(FLOW_BUILD)/eco7.spef \
		openroad -no_init -exit $(FLOW_DIR)/extract.tcl > $(FLOW_LOGS)/extract_eco7.log 2>&1 \
		|| { tail -20 $(FLOW_LOGS)/extract_eco7.log; exit 1; }
	$(call OPENROAD_STAGE,eco_detours,FLOW_ECO_PASS=8 FLOW_DETOUR_LIMIT=off,8)
	cd $(FLOW_ROOT) && openroad -python -exit $(FLOW_DIR)/eco_guides.py $(FLOW_BUILD)/eco8_guided.odb $(FLOW_BUILD)/eco8_placed.odb 2 50 keep \
		> $(FLOW_LOGS)/eco_guides8.log 2>&1 || { tail -20 $(FLOW_LOGS)/eco_guides8.log; exit 1; }
	$(call OPENROAD_STAGE,eco_route,FLOW_ECO_PASS=8,8)

# The ninth pass splits nets that still miss slew on their extracted wires by a buffer on their way
# round the SRAMs (flow/eco_slew.tcl).
$(FLOW_BUILD)/eco9.odb: $(FLOW_STAMPS)/eco9.md5
	cd $(FLOW_ROOT) && FLOW_EXTRACT_DB=$(FLOW_BUILD)/eco8.odb FLOW_EXTRACT_SPEF=$(FLOW_BUILD)/eco8.spef \
		openroad -no_init -exit $(FLOW_DIR)/extract.tcl > $(FLOW_LOGS)/extract_eco8.log 2>&1 \
		|| { tail -20 $(FLOW_LOGS)/extract_eco8.log; exit 1; }
	$(call OPENROAD_STAGE,eco_slew,,9)
	cd $(FLOW_ROOT) && openroad -python -exit $(FLOW_DIR)/eco_guides.py $(FLOW_BUILD)/eco9_guided.odb $(FLOW_BUILD)/eco9_placed.odb 2 50 keep \
		> $(FLOW_LOGS)/eco_guides9.log 2>&1 || { tail -20 $(FLOW_LOGS)/eco_guides9.log; exit 1; }
	$(call OPENROAD_STAGE,eco_route,FLOW_ECO_PASS=9,9)

# The tenth pass clocks registers with less than 0.1 ns of setup slack at the slow corner one buffer
# later where the time after them and the hold slack at them allow (flow/eco_skew.tcl).
$(FLOW_BUILD)/eco10.odb: $(FLOW_STAMPS)/eco10.md5
	cd $(FLOW_ROOT) && FLOW_EXTRACT_DB=$(FLOW_BUILD)/eco9.odb FLOW_EXTRACT_SPEF=$(FLOW_BUILD)/eco9.spef \
		openroad -no_init -exit $(FLOW_DIR)/extract.tcl > $(FLOW_LOGS)/extract_eco9.log 2>&1 \
		|| { tail -20 $(FLOW_LOGS)/extract_eco9.log; exit 1; }
	$(call OPENROAD_STAGE,eco_skew,,10)
	$(call OPENROAD_STAGE,eco_route,FLOW_ECO_PASS=10,10)

# The stream is made from final.def, which the final stage writes beside final.odb.
$(FLOW_BUILD)/final.gds: $(FLOW_STAMPS)/gds.md5
	cd $(FLOW_ROOT) && klayout -zz -r $(FLOW_DIR)/gds.py > $(FLOW_LOGS)/gds.log 2>&1 || { tail -20 $(FLOW_LOGS)/gds.log; exit 1; }

# The README's picture of the placed design; Qt draws it off screen
place-picture: $(FLOW_BUILD)/place.png
$(FLOW_BUILD)/place.png: $(FLOW_BUILD)/place.odb $(FLOW_DIR)/place_picture.tcl
	$(call OPENROAD_STAGE,place_picture,QT_QPA_PLATFORM=offscreen)

$(FLOW_BUILD)/layout.png: $(FLOW_STAMPS)/picture.md5
	cd $(FLOW_ROOT) && klayout -zz -r $(FLOW_DIR)/picture.py > $(FLOW_LOGS)/picture.log 2>&1 || { tail -20 $(FLOW_LOGS)/picture.log; exit 1; }

# CI: synthesis through global placement and scan stitching, held to the constraints in both
# modes, then to the floorplan and scan targets
ci-flow: $(FLOW_BUILD)/stitch.odb
	$(call OPENROAD_STAGE,checks,FLOW_MODE=func,_func)
	$(call OPENROAD_STAGE,checks,FLOW_MODE=shift,_shift)

check-floorplan: $(FLOW_BUILD)/stitch.odb
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --selftest $(FLOW_BUILD)/selftest
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py $(FLOW_BUILD)/stitch.def $(FLOW_BUILD)/first_placement.json

# The fit cluster's box again on the final layout, where the fence is gone
check-floorplan-final: $(FLOW_BUILD)/final.odb
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --selftest $(FLOW_BUILD)/selftest
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py $(FLOW_BUILD)/stitch.def $(FLOW_BUILD)/first_placement.json \
		--final $(FLOW_BUILD)/final.def

# Clock arrival at the port registers of the routed design, on the flow's own extraction. The
# self-test reads the placed database, whose clocks have no tree yet, and must fail.
port-clocks: $(FLOW_BUILD)/final.odb
	cd $(FLOW_ROOT) && ! FLOW_PORT_DB=$(FLOW_BUILD)/place.odb openroad -no_init -exit $(FLOW_DIR)/port_clocks.tcl \
		> $(FLOW_LOGS)/port_clocks_selftest.log 2>&1
	cd $(FLOW_ROOT) && FLOW_PORT_DB=$(FLOW_BUILD)/final.odb FLOW_PORT_SPEF=$(FLOW_BUILD)/final.spef \
		openroad -no_init -exit $(FLOW_DIR)/port_clocks.tcl > $(FLOW_LOGS)/port_clocks.log 2>&1 \
		|| { tail -20 $(FLOW_LOGS)/port_clocks.log; exit 1; }
	tail -6 $(FLOW_LOGS)/port_clocks.log

# Hand-off views
-include $(FLOW_DIR)/views.mk
