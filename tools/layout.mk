# ----------------------------------------------------------------------------
# layout.mk : place-and-route commands of the layout stages
# ----------------------------------------------------------------------------
# Included after tools.mk, whose folders, kit views and content stamps it uses.

LAYPNR   ?= laypnr
OPENROAD ?= openroad

LAYOUT_DIR     := $(BUILD)/layout
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC     ?= $(SYNTH_SDC)
FLOW_DIR       := $(ROOT)/flow

PLATFORM_FILES := $(FLOW_HOME)/platforms/sky130hd/setRC.tcl $(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl

# The routed repair extracts with the kit's maximum rules, as sign-off times
# the slow corner (run R2: the platform's rules left 18 pins over the slew
# limit that sign-off found).
RCX_MAX_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# inputs that every stage reads
LAYOUT_COMMON = $(FLOW_DIR)/common.tcl $(FLOW_DIR)/settings.tcl $(LAYOUT_SDC) $(SDC_HELPER_DIR)/sdc.tcl \
                $(LIB_DIR)/dont_use.tcl $(SRAM_FLOW_LIBS) $(LIB_SLOW) $(TECH_LEF) $(CELL_LEF) \
                $(SRAM_FLOW_LEFS) $(PLATFORM_FILES)

# inputs of the stages from the clock tree on, which time both modes and corners
LAYOUT_SCENES = $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/scan_enable.sdc $(LIB_FAST) $(SDC_SHIFT) $(SDC_CROSSINGS)

LAYOUT_ENV = RXM_LAYOUT=$(LAYOUT_DIR) \
             RXM_NETLIST=$(LAYOUT_NETLIST) \
             RXM_SDC=$(LAYOUT_SDC) \
             RXM_SHIFT_SDC=$(SDC_SHIFT) \
             RXM_MACRO_LEFS="$(SRAM_FLOW_LEFS)" \
             RXM_DONT_USE=$(LIB_DIR)/dont_use.tcl \
             RXM_MACRO_LIBS="$(SRAM_FLOW_LIBS)" \
             RXM_RCX_RULES=$(RCX_MAX_RULES) \
             RXM_ROUTED_REPAIR=$(ROOT)/tools/routed_repair.tcl \
             RXM_ROUTE_REPAIR=$(ROOT)/tools/route_repair.tcl \
             RXM_LAYOUT_TRIALS=$(ROOT)/tools/layout_trials.tcl

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# $(1) stage   $(2) script   $(3) inputs besides the common ones
# Each stage keeps its database as ODB and DEF, its log and its stamp.
define layout_stage
$(LAYOUT_DIR)/$(1).sha256: $(3) $(LAYOUT_COMMON) content_stamp_force
	$$(call content_stamp,$(3) $(LAYOUT_COMMON),,$(LAYPNR))

$(LAYOUT_DIR)/$(1).odb $(LAYOUT_DIR)/$(1).def &: $(LAYOUT_DIR)/$(1).sha256
	@mkdir -p $(LAYOUT_DIR)/logs
	@rm -f $(LAYOUT_DIR)/$(1).odb $(LAYOUT_DIR)/$(1).def
	@echo "layout: $(1), log in $(LAYOUT_DIR)/logs/$(1).log"
	@cd $(ROOT) && /usr/bin/time -f 'stage $(1): %e s, %M kB' -o $(LAYOUT_DIR)/logs/$(1).time \
	    env $(LAYOUT_ENV) $(LAYPNR) -exit $(FLOW_DIR)/$(2).tcl > $(LAYOUT_DIR)/logs/$(1).log 2>&1 \
	    || { grep -E 'LAYOUT FAIL|ERROR|Error' $(LAYOUT_DIR)/logs/$(1).log | head -20; \
	         rm -f $(LAYOUT_DIR)/$(1).odb $(LAYOUT_DIR)/$(1).def; exit 1; }
	@cat $(LAYOUT_DIR)/logs/$(1).time
endef

$(eval $(call layout_stage,1_floorplan,floorplan,$(LAYOUT_NETLIST) $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/scan_replace.tcl))
$(eval $(call layout_stage,2_power,power_grid,$(LAYOUT_DIR)/1_floorplan.odb $(FLOW_DIR)/power_grid.tcl))
$(eval $(call layout_stage,3_global,place,$(LAYOUT_DIR)/2_power.odb $(FLOW_DIR)/place.tcl $(FLOW_DIR)/report.tcl $(ROOT)/tools/layout_trials.tcl))
$(eval $(call layout_stage,4_scan,scan_stitch,$(LAYOUT_DIR)/3_global.odb $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/report.tcl))
$(eval $(call layout_stage,5_detail,detail_place,$(LAYOUT_DIR)/4_scan.odb $(FLOW_DIR)/detail_place.tcl $(FLOW_DIR)/report.tcl))
$(eval $(call layout_stage,6_groute,global_route,$(LAYOUT_DIR)/5_detail.odb $(FLOW_DIR)/global_route.tcl))
$(eval $(call layout_stage,7_cts,clock_tree,$(LAYOUT_DIR)/5_detail.odb $(FLOW_DIR)/clock_tree.tcl $(FLOW_DIR)/clock_trunk.tcl $(FLOW_DIR)/repeaters.tcl $(ROOT)/tools/layout_trials.tcl $(FLOW_DIR)/report.tcl $(LAYOUT_SCENES)))
$(eval $(call layout_stage,8_route,route,$(LAYOUT_DIR)/7_cts.odb $(FLOW_DIR)/route.tcl $(ROOT)/tools/route_repair.tcl $(LAYOUT_SCENES)))

# OpenROAD's antenna check of the routed DEF, whose list the finish stage reads
$(LAYOUT_DIR)/reports/8_route_antenna.rpt: $(LAYOUT_DIR)/8_route.def $(FLOW_DIR)/antenna_list.tcl
	@mkdir -p $(LAYOUT_DIR)/reports
	@rm -f $@
	cd $(ROOT) && env $(LAYOUT_ENV) $(OPENROAD) -exit $(FLOW_DIR)/antenna_list.tcl \
	    > $(LAYOUT_DIR)/logs/8_route_antenna.log 2>&1 \
	    || { grep -E 'LAYOUT FAIL|ERROR|Error' $(LAYOUT_DIR)/logs/8_route_antenna.log | head -5; exit 1; }
	@grep -E 'ANT-000[12]' $(LAYOUT_DIR)/logs/8_route_antenna.log

$(eval $(call layout_stage,9_eco,eco,$(LAYOUT_DIR)/8_route.odb $(LAYOUT_DIR)/reports/8_route_antenna.rpt $(FLOW_DIR)/eco.tcl $(ROOT)/tools/routed_repair.tcl $(RCX_MAX_RULES) $(LAYOUT_SCENES)))
$(eval $(call layout_stage,10_final,finish,$(LAYOUT_DIR)/9_eco.odb $(FLOW_DIR)/finish.tcl $(LAYOUT_SCENES)))

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The viewer leaves out cells under a few pixels, so the image is drawn
# large and scaled down.
PICTURE_DEF ?= $(LAYOUT_DIR)/5_detail.def
PICTURE     ?= $(ROOT)/doc/layout_placed.png

$(PICTURE): $(PICTURE_DEF) $(FLOW_DIR)/picture.tcl $(FLOW_DIR)/settings.tcl
	cd $(ROOT) && env QT_QPA_PLATFORM=offscreen RXM_PICTURE_DEF=$(PICTURE_DEF) RXM_MACRO_LEFS="$(SRAM_FLOW_LEFS)" \
	    RXM_PICTURE=$(LAYOUT_DIR)/picture_large.png RXM_PICTURE_WIDTH=4000 \
	    $(OPENROAD) -exit $(FLOW_DIR)/picture.tcl > $(LAYOUT_DIR)/logs/picture.log 2>&1 \
	    || { tail -5 $(LAYOUT_DIR)/logs/picture.log; exit 1; }
	convert $(LAYOUT_DIR)/picture_large.png -resize 1000x -colors 64 -strip $@

# the routed block, with its signal wires
ROUTED_PICTURE ?= $(ROOT)/doc/layout_routed.png

.PHONY: picture-routed
picture-routed: $(ROUTED_PICTURE)

$(ROUTED_PICTURE): $(LAYOUT_DIR)/10_final.def $(FLOW_DIR)/picture.tcl $(FLOW_DIR)/settings.tcl
	cd $(ROOT) && env QT_QPA_PLATFORM=offscreen RXM_PICTURE_DEF=$(LAYOUT_DIR)/10_final.def \
	    RXM_MACRO_LEFS="$(SRAM_FLOW_LEFS)" RXM_PICTURE_ROUTED=1 \
	    RXM_PICTURE=$(LAYOUT_DIR)/picture_routed_large.png RXM_PICTURE_WIDTH=4000 \
	    $(OPENROAD) -exit $(FLOW_DIR)/picture.tcl > $(LAYOUT_DIR)/logs/picture_routed.log 2>&1 \
	    || { tail -5 $(LAYOUT_DIR)/logs/picture_routed.log; exit 1; }
	convert $(LAYOUT_DIR)/picture_routed_large.png -resize 1000x -colors 64 -strip $@

# ----------------------------------------------------------------------------
# Congestion picture
# ----------------------------------------------------------------------------
# The viewer draws its heat map from the gcell usage that the last global
# route wrote, whether that route passed or failed, on the placement of
# 5_detail, which global routing leaves unchanged.
CONGESTION_DATA    := $(LAYOUT_DIR)/reports/6_groute_gcells.txt
CONGESTION_PICTURE ?= $(ROOT)/doc/congestion_groute.png

.PHONY: congestion-picture
congestion-picture: $(CONGESTION_PICTURE)

$(CONGESTION_DATA):
	@echo "congestion picture: $@ is missing, make groute writes it"; exit 1

$(CONGESTION_PICTURE): $(CONGESTION_DATA) $(LAYOUT_DIR)/5_detail.def $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/settings.tcl
	@if [ $(LAYOUT_DIR)/5_detail.def -nt $(CONGESTION_DATA) ]; then \
	    echo "congestion picture: $(CONGESTION_DATA) is older than the placement, make groute renews it"; exit 1; fi
	@mkdir -p $(LAYOUT_DIR)/logs
	cd $(ROOT) && env QT_QPA_PLATFORM=offscreen RXM_LAYOUT=$(LAYOUT_DIR) RXM_CONGESTION_PICTURE=1 RXM_MACRO_LEFS="$(SRAM_FLOW_LEFS)" \
	    RXM_PICTURE_DEF=$(LAYOUT_DIR)/5_detail.def RXM_PICTURE=$(LAYOUT_DIR)/congestion_large.png \
	    RXM_PICTURE_WIDTH=2000 $(OPENROAD) -gui -exit $(FLOW_DIR)/global_route.tcl \
	    > $(LAYOUT_DIR)/logs/congestion_picture.log 2>&1 \
	    || { tail -5 $(LAYOUT_DIR)/logs/congestion_picture.log; exit 1; }
	convert $(LAYOUT_DIR)/congestion_large.png -resize 1000x -colors 128 -strip $@

# ----------------------------------------------------------------------------
# Clock branches
# ----------------------------------------------------------------------------
# Insertion delay, skew and clock-pin transition of each branch, at the slow
# and the fast corner. CLOCK_CORNERS=typical adds the count of sink clock
# pins over the sign-off transition limit, for judging a tree plan after the
# tree stage (CLOCK_STAGE=7_cts, placement parasitics). CLOCK_SPEF names an
# extraction of the final database for the one corner that it was made at.
CLOCK_STAGE   ?= 10_final
CLOCK_CORNERS ?= slow fast
CLOCK_SPEF    ?=

.PHONY: clock-report clock-report-case
clock-report: $(LAYOUT_DIR)/$(CLOCK_STAGE).odb
	@for corner in $(CLOCK_CORNERS); do \
	    cd $(ROOT) && env $(LAYOUT_ENV) RXM_STAGE=$(CLOCK_STAGE) RXM_CORNER=$$corner RXM_TYPICAL_LIB=$(LIB_TYP) \
	        $(if $(CLOCK_SPEF),RXM_SPEF=$(abspath $(CLOCK_SPEF))) \
	        $(LAYPNR) -exit $(FLOW_DIR)/clock_report.tcl > $(LAYOUT_DIR)/logs/clock_report_$$corner.log 2>&1 \
	        || { grep -E 'LAYOUT FAIL|ERROR|Error' $(LAYOUT_DIR)/logs/clock_report_$$corner.log | head -5; exit 1; }; \
	    cat $(LAYOUT_DIR)/reports/$(CLOCK_STAGE)_clock_branches_$$corner.rpt; \
	done

# The report must fail on each of three bad trees: four buffers behind the
# analysis gate, eight on the root net, and one inverter behind the
# matched-filter gate.
CLOCK_CASES := RXM_UNBALANCE=u_analysis_gate.u_icg:clock_branches_are_more_than \
               RXM_LATE_ROOT=1:over_their_mean_insertion_bound \
               RXM_INVERT=u_mf_gate.u_icg:odd_count_of_inverters

clock-report-case: $(LAYOUT_DIR)/$(CLOCK_STAGE).odb
	@failed=0; for case in $(CLOCK_CASES); do \
	    setting=$${case%%:*}; expected=$$(echo $${case#*:} | tr _ ' '); \
	    log=$(LAYOUT_DIR)/logs/clock_report_case_$${setting%%=*}.log; \
	    if cd $(ROOT) && env $(LAYOUT_ENV) RXM_STAGE=$(CLOCK_STAGE) RXM_CORNER=slow $$setting \
	        $(LAYPNR) -exit $(FLOW_DIR)/clock_report.tcl > $$log 2>&1; then \
	        echo "clock-report-case: $$setting passed"; failed=1; continue; fi; \
	    grep 'LAYOUT FAIL' $$log; \
	    grep -q "$$expected" $$log || { echo "clock-report-case: $$setting failed for another reason"; failed=1; }; \
	done; \
	if [ $$failed = 0 ]; then echo "clock-report-case: the three bad trees fail"; fi; \
	exit $$failed

# ----------------------------------------------------------------------------
# Repair trees
# ----------------------------------------------------------------------------
# Each tree of repair buffers and inverters of a stage from the clock tree
# on, judged as the clock-tree stage judges them, and the tables of the
# classes. CLASSES_LAYOUT may name another build's layout folder.
CLASSES_STAGE  ?= 9_eco
CLASSES_LAYOUT ?= $(LAYOUT_DIR)
CLASSES_NAME   ?= $(CLASSES_STAGE)

.PHONY: repair-classes
repair-classes: $(CLASSES_LAYOUT)/$(CLASSES_STAGE).odb
	@mkdir -p $(LAYOUT_DIR)/reports $(LAYOUT_DIR)/logs
	cd $(ROOT) && env $(LAYOUT_ENV) RXM_LAYOUT=$(CLASSES_LAYOUT) RXM_STAGE=$(CLASSES_STAGE) \
	    RXM_CLASSES_OUT=$(LAYOUT_DIR)/reports/$(CLASSES_STAGE)_repair_classes.tsv \
	    $(LAYPNR) -exit scripts/repair_classes.tcl > $(LAYOUT_DIR)/logs/repair_classes_$(CLASSES_STAGE).log 2>&1 \
	    || { grep -E 'LAYOUT FAIL|ERROR|Error' $(LAYOUT_DIR)/logs/repair_classes_$(CLASSES_STAGE).log | head -5; exit 1; }
	@grep -E '^(as it stands|repeater trees|judged)' $(LAYOUT_DIR)/logs/repair_classes_$(CLASSES_STAGE).log
	$(PYTHON) scripts/repair_table.py --classes $(LAYOUT_DIR)/reports/$(CLASSES_STAGE)_repair_classes.tsv \
	    --layout $(CLASSES_LAYOUT) --name "$(CLASSES_NAME)" > $(LAYOUT_DIR)/reports/$(CLASSES_STAGE)_repair_classes.rst
