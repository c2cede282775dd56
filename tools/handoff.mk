# ----------------------------------------------------------------------------
# handoff.mk : GDS and hand-off views of the final block
# ----------------------------------------------------------------------------
# Included after layout.mk, whose folders, kit views and environment it uses.

# stage that the views come from; a stage without the clock tree or the
# routes sets VIEWS_TREE or VIEWS_ROUTED to 0
VIEWS_STAGE   ?= 10_final
VIEWS_TREE    ?= 1
VIEWS_ROUTED  ?= 1
VIEWS_THREADS ?= 4

HANDOFF_DIR := $(BUILD)/handoff
VIEWS_WORK  := $(BUILD)/views_work
GDS_OUT     := $(LAYOUT_DIR)/rxm.gds

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Each corner takes the kit's extraction rules that sign-off pairs with it:
# maximum RC at the slow corner, minimum at the fast one.
VIEWS_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
RCX_DIR       := $(PDK_ROOT)/sky130A/libs.tech/openlane

VIEWS_LIB_ss_100C_1v60 := $(LIB_SLOW)
VIEWS_LIB_tt_025C_1v80 := $(LIB_TYP)
VIEWS_LIB_ff_n40C_1v95 := $(LIB_FAST)

VIEWS_RCX_ss_100C_1v60 ?= $(RCX_DIR)/rules.openrcx.sky130A.max.calibre
VIEWS_RCX_tt_025C_1v80 ?= $(RCX_DIR)/rules.openrcx.sky130A.nom.calibre
VIEWS_RCX_ff_n40C_1v95 ?= $(RCX_DIR)/rules.openrcx.sky130A.min.calibre

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
GDS_LYT      := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
GDS_LEFS     := $(TECH_LEF) $(CELL_LEF) $(SRAM_FLOW_LEFS)
GDS_KIT      := $(KIT_REF)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
                $(foreach name,$(SRAM_NAMES),$(KIT_REF)/sky130_sram_macros/gds/$(name).gds)
GDS_ARGS      = --lyt $(GDS_LYT) $(foreach gds,$(GDS_KIT),--gds $(gds)) --top rxm
GDS_LEF_ARGS  = $(foreach lef,$(GDS_LEFS),--lef $(lef))

$(VIEWS_WORK)/gds.sha256: $(LAYOUT_DIR)/$(VIEWS_STAGE).def content_stamp_force
	$(call content_stamp,$(LAYOUT_DIR)/$(VIEWS_STAGE).def $(FLOW_DIR)/gds.py $(GDS_LYT) $(GDS_LEFS) $(GDS_KIT),VIEWS_STAGE=$(VIEWS_STAGE))

$(GDS_OUT): $(VIEWS_WORK)/gds.sha256
	@mkdir -p $(VIEWS_WORK)/logs
	@rm -f $@
	@echo "gds: $(VIEWS_STAGE).def, log in $(VIEWS_WORK)/logs/gds.log"
	@cd $(ROOT) && /usr/bin/time -f 'gds: %e s, %M kB' -o $(VIEWS_WORK)/logs/gds.time \
	    $(PYTHON) $(FLOW_DIR)/gds.py --def $(LAYOUT_DIR)/$(VIEWS_STAGE).def $(GDS_ARGS) $(GDS_LEF_ARGS) --out $@ \
	    > $(VIEWS_WORK)/logs/gds.log 2>&1 \
	    || { grep -E '^(FAIL|GDS FAIL)|Error' $(VIEWS_WORK)/logs/gds.log | head -20; rm -f $@; exit 1; }
	@grep -E '^(pass|gds:)' $(VIEWS_WORK)/logs/gds.log
	@cat $(VIEWS_WORK)/logs/gds.time

.PHONY: gds gds-case views views-check

gds: $(GDS_OUT)

# The GDS check must be seen to fail. Each case is a copy of the stage's DEF
# with one fault and the check that must name it. The lost vias are those
# that the DEF defines and, as when the technology LEF is not found, those
# of that LEF.
GDS_CASE_DIR  := $(VIEWS_WORK)/case
GDS_CASE_LEFS  = $(foreach lef,$(filter-out $(TECH_LEF),$(GDS_LEFS)),--lef $(lef))

gds-case: $(LAYOUT_DIR)/$(VIEWS_STAGE).def
	@rm -rf $(GDS_CASE_DIR) && mkdir -p $(GDS_CASE_DIR)
	@awk '/^COMPONENTS/ { inside = 1 } \
	    inside && !done && $$1 == "-" { $$3 = "sky130_fd_sc_hd__unknown_1"; done = 1 } { print }' \
	    $< > $(GDS_CASE_DIR)/unknown_cell.def
	@awk '/^VIAS / { skip = 1 } !skip { print } /^END VIAS/ { skip = 0 }' $< > $(GDS_CASE_DIR)/lost_vias.def
	@sed -e 's/^DESIGN rxm ;/DESIGN rxm_copy ;/' $< > $(GDS_CASE_DIR)/other_top.def
	@cd $(ROOT) && for case in unknown_cell:cell_layouts lost_vias:via_count other_top:top_cell; do \
	    name=$${case%%:*}; check=$$(echo $${case#*:} | tr _ ' '); \
	    lefs="$(GDS_LEF_ARGS)"; \
	    if [ $$name = lost_vias ]; then lefs="$(GDS_CASE_LEFS)"; fi; \
	    if $(PYTHON) $(FLOW_DIR)/gds.py --def $(GDS_CASE_DIR)/$$name.def $(GDS_ARGS) $$lefs --out $(GDS_CASE_DIR)/$$name.gds \
	        > $(GDS_CASE_DIR)/$$name.log 2>&1; then \
	        echo "gds-case: $$name passed the check"; exit 1; fi; \
	    grep -E '^(FAIL|GDS FAIL)' $(GDS_CASE_DIR)/$$name.log | sed "s/^/$$name: /"; \
	    if ! grep -q "^FAIL  $$check " $(GDS_CASE_DIR)/$$name.log; then \
	        echo "gds-case: $$name did not fail on $$check"; exit 1; fi; \
	    if [ -e $(GDS_CASE_DIR)/$$name.gds ]; then echo "gds-case: $$name left a GDS"; exit 1; fi; \
	done
	@echo "gds-case: each case fails on its own fault"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
VIEWS_SDC   := $(VIEWS_WORK)/rxm_model.sdc
VIEWS_FILES := $(HANDOFF_DIR)/rxm.lef $(HANDOFF_DIR)/rxm.v $(HANDOFF_DIR)/rxm_func.sdc $(HANDOFF_DIR)/rxm_shift.sdc \
               $(foreach corner,$(VIEWS_CORNERS),$(HANDOFF_DIR)/rxm_$(corner).lib $(HANDOFF_DIR)/rxm_$(corner).spef) \
               $(HANDOFF_DIR)/rxm.gds $(HANDOFF_DIR)/approved_cells.txt $(HANDOFF_DIR)/cell_list.py

VIEWS_TIMER  := $(ROOT)/tools/views_timer.tcl
VIEWS_INPUTS = $(LAYOUT_DIR)/$(VIEWS_STAGE).odb $(FLOW_DIR)/views.tcl $(FLOW_DIR)/common.tcl $(FLOW_DIR)/settings.tcl \
               $(VIEWS_TIMER) \
               $(SDC_FUNC) $(SDC_SHIFT) $(SDC_CROSSINGS) $(SDC_HELPER_DIR)/sdc.tcl $(LIB_DIR)/dont_use.tcl \
               $(SRAM_FLOW_LIBS) $(SRAM_FLOW_LEFS) $(TECH_LEF) $(CELL_LEF) \
               $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_LIB_$(corner)) $(VIEWS_RCX_$(corner))) \
               $(FLOW_HOME)/platforms/sky130hd/setRC.tcl

VIEWS_ENV = RXM_VIEWS_STAGE=$(VIEWS_STAGE) \
            RXM_VIEWS_DIR=$(HANDOFF_DIR) \
            RXM_VIEWS_TREE=$(VIEWS_TREE) \
            RXM_VIEWS_ROUTED=$(VIEWS_ROUTED) \
            RXM_VIEWS_TIMER=$(VIEWS_TIMER) \
            RXM_THREADS=$(VIEWS_THREADS)

$(VIEWS_WORK)/views.sha256: $(LAYOUT_DIR)/$(VIEWS_STAGE).odb $(CELL_LIST_OUT) $(SRAM_FLOW_LIBS) $(SRAM_FLOW_LEFS) content_stamp_force
	$(call content_stamp,$(VIEWS_INPUTS),VIEWS_STAGE=$(VIEWS_STAGE) VIEWS_TREE=$(VIEWS_TREE) VIEWS_ROUTED=$(VIEWS_ROUTED),$(LAYPNR))

# The timing model counts a port's driving cell into every arc from it, so
# its constraints leave the drivers out.
$(VIEWS_SDC): $(SDC_FUNC)
	@mkdir -p $(@D)
	sed -e '/^ *set_driving_cell /d' $< > $@
	@if grep -q 'set_driving_cell' $@ || ! grep -q '^ *set_driving_cell ' $<; then \
	    echo "views: driving cells not taken out of $@"; rm -f $@; exit 1; fi

# $(1) session: common or a corner   $(2) Liberty   $(3) extraction rules
# $(4) constraints   $(5) files that the session writes
define views_session
	@mkdir -p $(HANDOFF_DIR) $(VIEWS_WORK)/logs
	@rm -f $(5)
	@echo "views: $(1) from $(VIEWS_STAGE), log in $(VIEWS_WORK)/logs/views_$(1).log"
	@cd $(ROOT) && /usr/bin/time -f 'views $(1): %e s, %M kB' -o $(VIEWS_WORK)/logs/views_$(1).time \
	    env $(LAYOUT_ENV) $(VIEWS_ENV) RXM_VIEWS_CORNER=$(1) RXM_VIEWS_LIB=$(2) RXM_VIEWS_RCX=$(3) RXM_SDC=$(4) \
	    $(LAYPNR) -exit $(FLOW_DIR)/views.tcl > $(VIEWS_WORK)/logs/views_$(1).log 2>&1 \
	    || { grep -E 'LAYOUT FAIL|ERROR|Error' $(VIEWS_WORK)/logs/views_$(1).log | head -20; rm -f $(5); exit 1; }
	@cat $(VIEWS_WORK)/logs/views_$(1).time
endef

$(HANDOFF_DIR)/rxm.lef $(HANDOFF_DIR)/rxm.v $(HANDOFF_DIR)/rxm_func.sdc &: $(VIEWS_WORK)/views.sha256
	$(call views_session,common,$(LIB_SLOW),none,$(SDC_FUNC),$(HANDOFF_DIR)/rxm.lef $(HANDOFF_DIR)/rxm.v $(HANDOFF_DIR)/rxm_func.sdc)

$(HANDOFF_DIR)/rxm_shift.sdc: $(VIEWS_WORK)/views.sha256
	$(call views_session,shift,$(LIB_SLOW),none,$(SDC_SHIFT),$@)

$(HANDOFF_DIR)/rxm_%.lib $(HANDOFF_DIR)/rxm_%.spef: $(VIEWS_WORK)/views.sha256 $(VIEWS_SDC)
	@if [ -z "$(VIEWS_LIB_$*)" ]; then echo "views: $* is not one of $(VIEWS_CORNERS)"; exit 1; fi
	$(call views_session,$*,$(VIEWS_LIB_$*),$(VIEWS_RCX_$*),$(VIEWS_SDC),$(HANDOFF_DIR)/rxm_$*.lib $(HANDOFF_DIR)/rxm_$*.spef)

$(HANDOFF_DIR)/rxm.gds: $(GDS_OUT)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/approved_cells.txt: $(CELL_LIST)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/cell_list.py: $(ROOT)/scripts/cell_list.py
	@mkdir -p $(@D)
	cp $< $@

views: $(VIEWS_FILES)
	$(call check_views,$(HANDOFF_DIR))

# ----------------------------------------------------------------------------
# Views check
# ----------------------------------------------------------------------------
# Every view must be there and name the block, and each timing model must be
# of its own corner's supply. make views-check HANDOFF_CHECK_DIR=... checks
# another folder.
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)

define check_views
	@missing=0; folder=$(1); \
	check() { \
	    if [ ! -s "$$1" ]; then echo "MISS  $$1 is missing or empty"; missing=$$((missing + 1)); \
	    elif [ -n "$$2" ] && ! grep -q -F -e "$$2" "$$1"; then echo "MISS  $$1 has no '$$2'"; missing=$$((missing + 1)); \
	    else echo "pass  $$1 $$2"; fi; \
	}; \
	check $$folder/rxm.gds ''; \
	check $$folder/rxm.lef 'MACRO rxm'; \
	check $$folder/rxm.v 'module rxm'; \
	check $$folder/rxm_func.sdc 'create_clock'; \
	check $$folder/rxm_shift.sdc 'create_clock'; \
	check $$folder/approved_cells.txt 'sky130_fd_sc_hd__'; \
	check $$folder/cell_list.py ''; \
	for corner in $(VIEWS_CORNERS); do \
	    volts=$$(echo $$corner | sed 's/.*_\([0-9]\)v\([0-9]*\)$$/\1.\2/'); \
	    check $$folder/rxm_$$corner.lib 'cell ("rxm")'; \
	    check $$folder/rxm_$$corner.lib "nom_voltage : $$volts"; \
	    check $$folder/rxm_$$corner.spef '*DESIGN "rxm"'; \
	done; \
	if [ $$missing -gt 0 ]; then echo "views-check: $$missing views missing or wrong in $$folder"; exit 1; fi; \
	echo "views-check: every view is in $$folder"
endef

views-check:
	$(call check_views,$(HANDOFF_CHECK_DIR))
