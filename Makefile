# ----------------------------------------------------------------------
# Makefile              Synthesis, layout and checks of Partinico-PM
# ----------------------------------------------------------------------

include tools/tools.mk

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

KEY         := scripts/content_key.sh
FLOW_HOME   ?= /opt/orfs/flow
# Layout runs repeat exactly only at one thread count
NUM_CORES   := 8

# ======================================================================
# Products
# ======================================================================

# PRODUCT selects the top that the top-level targets build and check:
# the 6-channel block partinico_pm or the 12-channel derivative
# partinico_pm12. Both place the same hardened lane, which is built once.
PRODUCTS    := partinico_pm partinico_pm12
PRODUCT     ?= partinico_pm

LANE         = build/$(LANE_LEVEL)
LANE_FLOW    = flow/$(LANE_LEVEL)
LANE_SIGNOFF = signoff/$(LANE_LEVEL).toml
TOP         := build/$(PRODUCT)
TOP_FLOW    := flow/$(PRODUCT)
TOP_SIGNOFF := signoff/$(PRODUCT).toml

LANE_RTL    := rtl/tracking_lane.v $(sort $(wildcard rtl/lane_*.v))
ALL_RTL     := $(sort $(wildcard rtl/*.v))

LANE_SDC    := constraints/tracking_lane.func.sdc
TOP_SDC     := constraints/$(PRODUCT).func.sdc

# The lane has two sets of timing views. The flow's own are written on
# the layout tool's extraction, and the hand-off views on sign-off's,
# which each top's flow, sign-off and hand-off views read (LANE_LIBS in
# the top's config.mk).
LANE_FLOW_VIEWS    = $(LANE)/tracking_lane.lef $(foreach corner,slow typ fast,$(LANE)/tracking_lane_$(corner).lib)
LANE_HANDOFF       = $(LANE)/handoff
LANE_HANDOFF_LIBS  = $(foreach corner,slow typ fast,$(LANE_HANDOFF)/tracking_lane_$(corner).lib)
LANE_SIGNOFF_VIEWS = $(LANE)/tracking_lane.lef $(LANE_HANDOFF_LIBS)
LANE_VIEWS         = $(LANE)/tracking_lane.lef $(foreach corner,slow typ fast,$(TOP_LANE_LIBS)/tracking_lane_$(corner).lib)

# The 6-channel block reads its released sources, without the
# derivative's top, and keeps its own checks and generated tables where
# they were released. The derivative's checks write into its build
# folder.
ifeq ($(PRODUCT),partinico_pm)
LANE_LEVEL      := tracking_lane
# The floorplan is sized for three lanes, whatever the RTL default
TOP_PARAMETERS  ?= LANES=3
TOP_RTL         := $(filter-out rtl/partinico_pm12.v,$(ALL_RTL))
TOP_LANE_LIBS    = $(LANE_HANDOFF)
export LANE_LIBS = $(abspath $(LANE_HANDOFF))
CHECKS          := build
SPARE_TABLES    := doc/spare_clusters.rst
VIEWS_COMMAND   := make views
BENCH_DEFINES   :=
BENCH_CASES     := tests/cases
LATENCY_ARGS    :=
FOUR_STATE_ARGS :=
else ifeq ($(PRODUCT),partinico_pm12)
LANE_LEVEL      := tracking_lane_pm12
TOP_PARAMETERS  :=
TOP_RTL         := $(ALL_RTL)
TOP_LANE_LIBS    = $(LANE_HANDOFF)
export LANE_LIBS = $(abspath $(LANE_HANDOFF))
CHECKS          := $(TOP)
SPARE_TABLES    := doc/spare_clusters_$(PRODUCT).rst
VIEWS_COMMAND   := make PRODUCT=$(PRODUCT) views
BENCH_DEFINES   := PARTINICO_PM12
BENCH_CASES     := tests/cases_pm12
LATENCY_ARGS    := $(PRODUCT)
FOUR_STATE_ARGS := --top $(PRODUCT)
else
$(error PRODUCT is $(PRODUCT), not one of $(PRODUCTS))
endif

.PHONY: all ci signoff signoff-top synth-lane synth-top place-lane place-top views-lane route-lane route-top \
        views early early-lane early-top check-floorplan check-floorplan-lane check-floorplan-top \
        bench bench-lane bench-top equiv equiv-lane equiv-top \
        equiv-final equiv-final-lane equiv-final-top \
        pictures readme-picture congestion-map flat-timing flat-clock fill fill-lane fill-top versions clean FORCE

all: route-lane route-top early check-floorplan equiv

# ======================================================================
# Synthesis
# ======================================================================

synth-lane: $(LANE)/synth.v
synth-top: $(TOP)/synth.v

$(LANE)/synth.key: FORCE
	@$(KEY) $@ tools/tools.mk tools/synth.tcl $(LANE_SDC) $(LANE_RTL)

$(LANE)/synth.v: $(LANE)/synth.key
	rm -rf $(LANE)/stages
	TOP_PARAMETERS= $(SYNTHESIZE) tracking_lane $(LANE) $(LANE_SDC) "" "core_rst_n" $(LANE_RTL) > $(LANE)/synth.log 2>&1 \
	    || { tail -20 $(LANE)/synth.log; exit 1; }
	sed -n 2,4p $(LANE)/results.rpt

# The lane is a black box here, with its RTL still among the sources
$(TOP)/synth.key: FORCE
	@$(KEY) $@ tools/tools.mk tools/synth.tcl $(TOP_SDC) $(TOP_RTL) TOP_PARAMETERS=$(TOP_PARAMETERS)

$(TOP)/synth.v: $(TOP)/synth.key
	rm -rf $(TOP)/stages
	TOP_PARAMETERS="$(TOP_PARAMETERS)" $(SYNTHESIZE) $(PRODUCT) $(TOP) $(TOP_SDC) "tracking_lane" "core_rst_n:clk_core presetn:pclk" $(TOP_RTL) > $(TOP)/synth.log 2>&1 \
	    || { tail -20 $(TOP)/synth.log; exit 1; }
	sed -n 2,4p $(TOP)/results.rpt

# ======================================================================
# Equivalence of each synthesized netlist with its RTL
# ======================================================================

equiv: equiv-lane equiv-top
equiv-lane: $(LANE)/equiv.pass
equiv-top: $(TOP)/equiv.pass

$(LANE)/equiv.key: $(LANE)/synth.v FORCE
	@$(KEY) $@ tools/tools.mk tools/equiv.sh $(LANE)/synth.v $(LANE_RTL)

$(LANE)/equiv.pass: $(LANE)/equiv.key
	TOP_PARAMETERS= $(EQUIVALENCE) tracking_lane $(LANE)/synth.v $(LANE)/stages $(LANE)/equiv "clk_core" "" $(LANE_RTL)
	touch $@

$(TOP)/equiv.key: $(TOP)/synth.v FORCE
	@$(KEY) $@ tools/tools.mk tools/equiv.sh $(TOP)/synth.v $(TOP_RTL) TOP_PARAMETERS=$(TOP_PARAMETERS)

$(TOP)/equiv.pass: $(TOP)/equiv.key
	TOP_PARAMETERS="$(TOP_PARAMETERS)" $(EQUIVALENCE) $(PRODUCT) $(TOP)/synth.v $(TOP)/stages $(TOP)/equiv "clk_core pclk" "tracking_lane" $(TOP_RTL)
	touch $@

# The last netlist of each flow is proved too, in functional mode
equiv-final: equiv-final-lane equiv-final-top
equiv-final-lane: $(LANE)/equiv_final.pass
equiv-final-top: $(TOP)/equiv_final.pass

$(LANE)/equiv_final.pass: $(LANE)/final.def
	EQUIV_SCAN=1 TOP_PARAMETERS= $(EQUIVALENCE) tracking_lane $(call orfs_result,$(LANE_LEVEL))/6_final.v \
	    $(LANE)/stages $(LANE)/equiv_final "clk_core" "" $(LANE_RTL)
	touch $@

$(TOP)/equiv_final.pass: $(TOP)/final.def
	EQUIV_SCAN=1 TOP_PARAMETERS="$(TOP_PARAMETERS)" $(EQUIVALENCE) $(PRODUCT) $(call orfs_result,$(PRODUCT))/6_final.v \
	    $(TOP)/stages $(TOP)/equiv_final "clk_core pclk" "tracking_lane" $(TOP_RTL)
	touch $@

# ======================================================================
# Layer parasitics
# ======================================================================

# The layout flow times every stage on layer and via resistance and
# capacitance fitted to sign-off's extraction of routed layouts, at the
# slow and fast corners. The committed fit comes from release 2.1's
# lanes and derivative: it is made again only on request, from a build
# that holds routed DEFs and their sign-off parasitics runs.
LAYER_RC_RUNS ?= tracking_lane:build/signoff/tracking_lane tracking_lane_pm12:build/signoff/tracking_lane_pm12 \
                 partinico_pm12:build/signoff/partinico_pm12_views
run_level      = $(word 1,$(subst :, ,$(1)))
run_folder     = $(word 2,$(subst :, ,$(1)))
run_top        = $(if $(filter tracking_lane%,$(call run_level,$(1))),tracking_lane,$(call run_level,$(1)))
layer_rc_input = $(call run_level,$(1)):build/$(call run_level,$(1))/final.def:$(call run_folder,$(1))/parasitics/$(SPEF_CORNER_slow).spef:$(call run_folder,$(1))/parasitics/$(SPEF_CORNER_fast).spef

.PHONY: layer-rc
layer-rc:
	$(foreach run,$(LAYER_RC_RUNS),python3 scripts/check_signoff_run.py $(call run_folder,$(run)) $(call run_top,$(run)) \
	    build/$(call run_level,$(run))/final.def &&) true
	python3 scripts/layer_rc.py --out flow/common/layer_rc.tcl --table doc/layer_rc.rst \
	    $(foreach run,$(LAYER_RC_RUNS),$(call layer_rc_input,$(run)))

# ======================================================================
# Floorplan and placement
# ======================================================================

# Routed layouts are extracted and timed as sign-off does it, in OpenROAD
# from the DEF (tools/README.rst gives the reason).
ROUTED_TIMING := nice openroad -exit -no_init -no_splash -threads 4

# Stock-flow run of one level, as $(call orfs,LEVEL,TARGET). The stock
# flow runs its stages one at a time, since under the jobs of a parallel
# make it asked for a floorplan constraint file that no rule makes. The final
# parasitics are extracted with the kit's rules that sign-off uses, in
# place of the platform's own file, which the platform settings would
# otherwise impose, so that flat timing and the hand-off SPEF match it.
RCX_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
orfs = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
    WORK_HOME=$(abspath build/$(1)/orfs) \
    FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) RCX_RULES=$(RCX_RULES) \
    PROJECT_ROOT=$(CURDIR) \
    -o $(abspath build/$(1)/orfs)/results/ihp-sg13g2/$(1)/base/1_2_yosys.v \
    -o $(abspath build/$(1)/orfs)/results/ihp-sg13g2/$(1)/base/1_2_yosys.sdc \
    $(2)

# The stock flow starts from the synthesized netlist and the SDC
orfs_start = rm -rf build/$(1)/orfs && \
    mkdir -p build/$(1)/orfs/results/ihp-sg13g2/$(1)/base && \
    cp build/$(1)/synth.v build/$(1)/orfs/results/ihp-sg13g2/$(1)/base/1_2_yosys.v && \
    cp $(2) build/$(1)/orfs/results/ihp-sg13g2/$(1)/base/1_2_yosys.sdc

# A level listed in ECO_LEVELS is repaired after routing by its flow's
# ECO stage in the variant eco, whose results then stand for the level.
ECO_LEVELS  := partinico_pm partinico_pm12
orfs_base   = build/$(1)/orfs/results/ihp-sg13g2/$(1)/base
orfs_result = build/$(1)/orfs/results/ihp-sg13g2/$(1)/$(if $(filter $(1),$(ECO_LEVELS)),eco,base)
orfs_report = build/$(1)/orfs/reports/ihp-sg13g2/$(1)/base

place-lane: $(LANE)/placed.def
views-lane: $(LANE_FLOW_VIEWS) $(LANE_HANDOFF_LIBS)

$(LANE)/place.key: $(LANE)/synth.v FORCE
	@$(KEY) $@ tools/tools.mk $(LANE)/synth.v $(LANE_SDC) flow/common $(LANE_FLOW) NUM_CORES=$(NUM_CORES) $(RCX_RULES)

$(LANE)/placed.def: $(LANE)/place.key
	rm -f $@
	$(call orfs_start,$(LANE_LEVEL),$(LANE_SDC))
	$(call orfs,$(LANE_LEVEL),place) > $(LANE)/place.log 2>&1 || { tail -40 $(LANE)/place.log; exit 1; }
	ODB=$(call orfs_result,$(LANE_LEVEL))/3_place.odb DEF=$@ $(PNR_SCRIPT) flow/common/write_def.tcl > $(LANE)/write_def.log 2>&1

# Routing carries on in the placed level's own stock-flow folder
route-lane: $(LANE)/final.def

$(LANE)/final.def $(LANE)/final.gds &: $(LANE)/placed.def
	rm -f $(LANE)/final.def $(LANE)/final.gds
	$(call orfs,$(LANE_LEVEL),finish) > $(LANE)/route.log 2>&1 || { tail -40 $(LANE)/route.log; exit 1; }
	cp $(call orfs_result,$(LANE_LEVEL))/6_final.gds $(LANE)/final.gds
	cp $(call orfs_result,$(LANE_LEVEL))/6_final.def $(LANE)/final.def
	LANE_DIR=$(LANE) ROUTED_TIMING="$(ROUTED_TIMING)" FLOW_HOME=$(FLOW_HOME) scripts/check_route.sh $(LANE_LEVEL) $(LANE)/orfs

# Timing views of the routed lane are written one corner a session,
# because a session with several corners gives every view the slow
# clock-to-output.
LANE_VIEW_RUN = CORNER=$(1) ODB=$(call orfs_result,$(LANE_LEVEL))/6_final.odb SDC=$(LANE_SDC) OUT=$(LANE) LANE_VIEWS=1 \
    $(PNR_SCRIPT) $(LANE_FLOW)/views.tcl > $(LANE)/views_$(1).log 2>&1

$(LANE)/views.key: $(LANE)/final.def FORCE
	@$(KEY) $@ tools/tools.mk $(LANE)/final.def $(LANE_FLOW)/views.tcl $(LANE_SDC)

$(LANE_FLOW_VIEWS) &: $(LANE)/views.key
	$(call LANE_VIEW_RUN,slow)
	$(call LANE_VIEW_RUN,typ)
	$(call LANE_VIEW_RUN,fast)

# The hand-off SPEF, and every view and constraint written on it, come
# from sign-off's own extraction of each level's routed DEF, in a run of
# the parasitics alone (about a minute a level). The lane's module is
# tracking_lane at every lane level.
SPEF_CORNER_slow := slow_1p08V_125C
SPEF_CORNER_typ  := typ_1p20V_25C
SPEF_CORNER_fast := fast_1p32V_m40C
LANE_PARASITICS   = build/signoff/$(LANE_LEVEL)_views
TOP_PARASITICS    = build/signoff/$(PRODUCT)_views
parasitics        = $(foreach corner,slow typ fast,$(1)/parasitics/$(SPEF_CORNER_$(corner)).spef)
PARASITICS_RUN    = mkdir -p $(dir $(2)) && signoff run $(1) --only parasitics --out $(2) > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }; \
    python3 scripts/check_signoff_run.py $(2) $(3) $(4) $(patsubst $(2)/%,%,$(call parasitics,$(2)))

$(call parasitics,$(LANE_PARASITICS)) &: $(LANE)/final.def
	$(call PARASITICS_RUN,$(LANE_SIGNOFF),$(LANE_PARASITICS),tracking_lane,$(LANE)/final.def)

# The top's run reads the lane views that its [[macro]] entry names, but
# its extraction depends on the abstract alone.
$(call parasitics,$(TOP_PARASITICS)) &: $(TOP)/final.def $(LANE)/tracking_lane.lef | $(LANE_HANDOFF_LIBS)
	$(call PARASITICS_RUN,$(TOP_SIGNOFF),$(TOP_PARASITICS),$(PRODUCT),$(TOP)/final.def)

# The lane's hand-off views read each corner's SPEF in place of the
# flow's extraction, one corner a session, and leave the driving cell
# out of the constraints as the flow's views do.
LANE_HANDOFF_SDC = $(LANE_HANDOFF)/tracking_lane.views.sdc
LANE_HANDOFF_RUN = CORNER=$(1) ODB=$(call orfs_result,$(LANE_LEVEL))/6_final.odb SDC=$(LANE_HANDOFF_SDC) \
    SPEF=$(LANE_PARASITICS)/parasitics/$(SPEF_CORNER_$(1)).spef OUT=$(LANE_HANDOFF) \
    $(PNR_SCRIPT) scripts/lane_views.tcl > $(LANE_HANDOFF)/views_$(1).log 2>&1 || { tail -20 $(LANE_HANDOFF)/views_$(1).log; exit 1; }
NO_DRIVING_CELL  = sed '/^[[:space:]]*set_driving_cell/d' $(1) > $(2); \
    ! grep -n set_driving_cell $(2) || { echo "FAIL views: a driving cell is left in $(2)"; exit 1; }

# The top's clock tree aims its lane path registers at the lane
# registers' mean arrival, which is the lane clock pin's arrival plus the
# routed lane's mean insertion on sign-off's extraction, timed with the
# lane's own constraints one corner a session.
LANE_INSERTION     = $(LANE)/insertion.txt
LANE_INSERTION_RUN = CORNER=$(1) ODB=$(call orfs_result,$(LANE_LEVEL))/6_final.odb SDC=$(LANE_SDC) \
    SPEF=$(LANE_PARASITICS)/parasitics/$(SPEF_CORNER_$(1)).spef \
    $(PNR_SCRIPT) scripts/lane_insertion.tcl > $(LANE)/insertion_$(1).log 2>&1 || { tail -5 $(LANE)/insertion_$(1).log; exit 1; }; \
    grep '^lane_insertion $(1) ' $(LANE)/insertion_$(1).log
lane_mean_insertion = $$(sed -n 's/^lane_insertion slow .* mean \([0-9.]*\) ns.*/\1/p' $(LANE_INSERTION))

$(LANE_INSERTION): $(call parasitics,$(LANE_PARASITICS)) scripts/lane_insertion.tcl $(LANE_SDC)
	{ $(call LANE_INSERTION_RUN,slow) && $(call LANE_INSERTION_RUN,fast); } > $@.part
	mv $@.part $@

$(LANE_HANDOFF_LIBS) &: $(call parasitics,$(LANE_PARASITICS)) scripts/lane_views.tcl $(LANE_SDC)
	rm -rf $(LANE_HANDOFF)
	mkdir -p $(LANE_HANDOFF)
	$(call NO_DRIVING_CELL,$(LANE_SDC),$(LANE_HANDOFF_SDC))
	$(call LANE_HANDOFF_RUN,slow)
	$(call LANE_HANDOFF_RUN,typ)
	$(call LANE_HANDOFF_RUN,fast)
	sed -i '1{/generated-by:/d}' $(LANE_HANDOFF_LIBS)
	for corner in slow typ fast; do \
	    sed -i "1i /* Timing view of the routed lane on sign-off's $${corner/typ/typical} parasitics, written by make (scripts/lane_views.tcl) */" \
	        $(LANE_HANDOFF)/tracking_lane_$$corner.lib; \
	done

place-top: $(TOP)/placed.def

$(TOP)/place.key: $(TOP)/synth.v $(LANE_VIEWS) $(LANE)/final.gds $(LANE_INSERTION) FORCE
	@$(KEY) $@ tools/tools.mk $(TOP)/synth.v $(TOP_SDC) $(LANE_VIEWS) $(LANE)/final.gds $(LANE_INSERTION) flow/common $(TOP_FLOW) NUM_CORES=$(NUM_CORES) $(RCX_RULES)

$(TOP)/placed.def: $(TOP)/place.key
	rm -f $@
	$(call orfs_start,$(PRODUCT),$(TOP_SDC))
	$(call orfs,$(PRODUCT),place) > $(TOP)/place.log 2>&1 || { tail -40 $(TOP)/place.log; exit 1; }
	ODB=$(call orfs_base,$(PRODUCT))/3_place.odb DEF=$@ $(PNR_SCRIPT) flow/common/write_def.tcl > $(TOP)/write_def.log 2>&1

route-top: $(TOP)/final.def

# A level with an ECO stage is judged on its repaired layout, since its
# routed layout is repaired against sign-off's parasitics, which the
# layout check's timing follows.
$(TOP)/final.def $(TOP)/final.gds &: $(TOP)/placed.def
	rm -f $(TOP)/final.def $(TOP)/final.gds
	LANE_MEAN_INSERTION=$(lane_mean_insertion) $(call orfs,$(PRODUCT),finish) > $(TOP)/route.log 2>&1 || { tail -40 $(TOP)/route.log; exit 1; }
	$(if $(filter $(PRODUCT),$(ECO_LEVELS)),$(ECO_STAGE))
	LANE_DIR=$(LANE) ROUTED_TIMING="$(ROUTED_TIMING)" FLOW_HOME=$(FLOW_HOME) \
	    scripts/check_route.sh $(PRODUCT) $(TOP)/orfs $(if $(filter $(PRODUCT),$(ECO_LEVELS)),eco)
	cp $(call orfs_result,$(PRODUCT))/6_final.gds $(TOP)/final.gds
	cp $(call orfs_result,$(PRODUCT))/6_final.def $(TOP)/final.def

# The ECO stage times the routed layout with sign-off's own parasitics of
# it, taken by a parasitics-only run on the routed DEF, and repairs what
# misses there on a copy of the database (flow/common/eco.tcl), which is
# routed again and streamed out as the level's final layout.
ECO_PARASITICS = build/signoff/$(PRODUCT)_eco
ECO_DIR        = build/$(PRODUCT)/orfs/results/ihp-sg13g2/$(PRODUCT)/eco
ECO_STAGE      = cp $(call orfs_base,$(PRODUCT))/6_final.def $(TOP)/routed.def && \
    signoff run $(TOP_SIGNOFF) --only parasitics -D layout_def=$(TOP)/routed.def --out $(ECO_PARASITICS) \
        > $(TOP)/eco_parasitics.log 2>&1 || { tail -20 $(TOP)/eco_parasitics.log; exit 1; }; \
    rm -rf build/$(PRODUCT)/orfs/*/ihp-sg13g2/$(PRODUCT)/eco && mkdir -p $(ECO_DIR) && \
    cp $(call orfs_base,$(PRODUCT))/6_final.odb $(ECO_DIR)/eco_start.odb && \
    cp $(call orfs_base,$(PRODUCT))/6_final.sdc $(ECO_DIR)/eco_start.sdc && \
    { ECO_SPEF_SLOW=$(CURDIR)/$(ECO_PARASITICS)/parasitics/slow_1p08V_125C.spef \
      ECO_SPEF_FAST=$(CURDIR)/$(ECO_PARASITICS)/parasitics/fast_1p32V_m40C.spef \
      $(call orfs,$(PRODUCT),FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl run) > $(TOP)/eco.log 2>&1 \
      || { tail -20 $(TOP)/eco.log; exit 1; }; } && \
    grep -E '^(eco_|PASS eco)' $(TOP)/eco.log && \
    $(call orfs,$(PRODUCT),FLOW_VARIANT=eco do-6_report do-gds) > $(TOP)/eco_final.log 2>&1 \
      || { tail -20 $(TOP)/eco_final.log; exit 1; }

# The stock flow's netlist leaves out the antenna diodes that the SPEF
# names, so the routed netlists that are handed off and timed are written
# again with every cell that has a signal pin.
NETLIST_RUN = ODB=$(call orfs_result,$(1))/6_final.odb NETLIST=$@ \
    $(PNR_SCRIPT) scripts/write_netlist.tcl > build/$(1)/write_netlist.log 2>&1 \
    || { tail -20 build/$(1)/write_netlist.log; exit 1; }; \
    sed -i '1i // Routed netlist of $(1), written by make (scripts/write_netlist.tcl)' $@

$(LANE)/final.v: $(LANE)/final.def scripts/write_netlist.tcl
	$(call NETLIST_RUN,$(LANE_LEVEL))

$(TOP)/final.v: $(TOP)/final.def scripts/write_netlist.tcl
	$(call NETLIST_RUN,$(PRODUCT))

# ======================================================================
# Fill
# ======================================================================

# Fill is added to each routed GDS alone, so that the routing stages
# never rerun for it. The top's lane instances carry the filled lane,
# and the top fills around them. The fill boxes of the routing layers
# are kept for the extraction that measures the fill's effect on timing.
FILL_LAYOUT  = nice python3 scripts/fill_layout.py
LANE_FILL    := Activ,Metal1,Metal2,Metal3,Metal4,Metal5
TOP_FILL     := Activ,Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1
# At 36% over the die the top's Metal2 came to 24.95% in the 800 um window
# over the east SRAMs, under the kit's 25% (M2Fil.h). Filling the whole
# die to 42% cost flat setup up to 215 ps, so only the windows under 30%
# get closer fill (run record "Fill and density of both levels").
TOP_FILL_TARGET := --window-floor Metal2=30 --window-floor Metal3=30

fill: fill-lane fill-top
fill-lane: $(LANE)/filled.gds
fill-top: $(TOP)/filled.gds

$(LANE)/filled.gds: $(LANE)/final.gds scripts/fill_layout.py
	$(FILL_LAYOUT) $< $@ tracking_lane --layers $(LANE_FILL) --threads $(NUM_CORES) \
	    --boxes $(LANE)/fill_boxes.txt --report $(LANE)/fill_density.txt > $(LANE)/fill.log 2>&1 \
	    || { tail -5 $(LANE)/fill.log; exit 1; }
	cat $(LANE)/fill_density.txt

$(TOP)/filled.gds: $(TOP)/final.gds $(LANE)/filled.gds scripts/fill_layout.py
	$(FILL_LAYOUT) $< $@ $(PRODUCT) --layers $(TOP_FILL) --threads $(NUM_CORES) $(TOP_FILL_TARGET) --block tracking_lane=$(LANE)/filled.gds \
	    --boxes $(TOP)/fill_boxes.txt --report $(TOP)/fill_density.txt > $(TOP)/fill.log 2>&1 \
	    || { tail -5 $(TOP)/fill.log; exit 1; }
	cat $(TOP)/fill_density.txt

# Neither sign-off nor flat timing sees the fill, since both extract
# from the routed database. This target extracts both levels again with
# the fill boxes as grounded metal and times them with and without, on
# the hand-off netlists and beside sign-off's own parasitics, in both
# modes at the slow and fast corners, and fails if any worst slack with
# the fill is negative. The extraction runs in OpenROAD, whose
# extraction gave sign-off's parasitics line for line. Its timing runs
# go two at a time, so it takes 8 threads.
EXTRACT_SCRIPT := nice openroad -no_init -no_splash -threads 4 -exit
.PHONY: fill-timing
fill-timing: $(LANE)/filled.gds $(TOP)/filled.gds $(LANE)/final.v $(TOP)/final.v
	EXTRACT="$(EXTRACT_SCRIPT)" STA="$(STA_SCRIPT)" LANE_DIR=$(LANE) TOP_DIR=$(TOP) \
	    LANE_RUN=$(SIGNOFF_LANE_RUN) TOP_RUN=$(SIGNOFF_TOP_RUN) \
	    LANE_LEFS="$(CELL_LEFS)" TOP_LEFS="$(CELL_LEFS) $(SRAM_LEFS) $(LANE)/tracking_lane.lef" \
	    scripts/fill_timing.sh $(CHECKS)/fill_timing $(PRODUCT) $(LANE_LEVEL)

# ======================================================================
# Hand-off views of the top
# ======================================================================

# The timing views are written from the constraints without the driving
# cell, which would otherwise be counted into every arc, and one corner
# a session on that corner's SPEF, as for the lane.
VIEWS        := $(TOP)/views
VIEWS_WORK   := $(TOP)/views_work
TOP_RESULT    = $(call orfs_result,$(PRODUCT))
LANE_RESULT   = $(call orfs_result,$(LANE_LEVEL))
TOP_VIEW_RUN  = LEVEL=$(PRODUCT) CORNER=$(1) ODB=$(TOP_RESULT)/6_final.odb SDC=$(VIEWS_WORK)/$(PRODUCT).views.sdc \
    SPEF=$(TOP_PARASITICS)/parasitics/$(SPEF_CORNER_$(1)).spef LANE_VIEWS=$(LANE_HANDOFF) OUT=$(VIEWS) \
    $(PNR_SCRIPT) scripts/top_views.tcl > $(VIEWS_WORK)/views_$(1).log 2>&1 || { tail -20 $(VIEWS_WORK)/views_$(1).log; exit 1; }

# A chip flow lacks the sign-off procedure that places the port budgets
# at the mean clock arrival, so the hand-off constraints carry each port
# delay as a number, taken from the routed top at the slow and fast
# corners.
PORT_REFERENCE = CORNER=$(2) ODB=$(TOP_RESULT)/6_final.odb SPEF=$(TOP_PARASITICS)/parasitics/$(SPEF_CORNER_$(2)).spef \
    SDC=constraints/$(PRODUCT).$(1).sdc LANE_VIEWS=$(LANE_HANDOFF) OUT=$(VIEWS_WORK)/reference_$(1)_$(2).txt \
    $(PNR_SCRIPT) scripts/port_reference.tcl > $(VIEWS_WORK)/reference_$(1)_$(2).log 2>&1 \
    || { tail -20 $(VIEWS_WORK)/reference_$(1)_$(2).log; exit 1; }
HANDOFF_SDC    = $(call PORT_REFERENCE,$(1),slow) && $(call PORT_REFERENCE,$(1),fast) && \
    for corner in slow fast; do tclsh scripts/handoff_sdc.tcl constraints/$(PRODUCT).$(1).sdc \
    $(VIEWS_WORK)/reference_$(1)_slow.txt $(VIEWS_WORK)/reference_$(1)_fast.txt \
    $(VIEWS)/$(PRODUCT)_$$corner.$(1).sdc $$corner || exit 1; done

views: $(TOP)/final.def $(LANE)/final.def $(TOP)/final.v $(LANE)/final.v $(LANE_SIGNOFF_VIEWS) $(TOP)/filled.gds \
       $(call parasitics,$(TOP_PARASITICS)) $(call parasitics,$(LANE_PARASITICS))
	rm -rf $(VIEWS) $(VIEWS_WORK)
	mkdir -p $(VIEWS) $(VIEWS_WORK)
	$(call NO_DRIVING_CELL,$(TOP_SDC),$(VIEWS_WORK)/$(PRODUCT).views.sdc)
	$(call TOP_VIEW_RUN,slow)
	$(call TOP_VIEW_RUN,typ)
	$(call TOP_VIEW_RUN,fast)
	$(call HANDOFF_SDC,func)
	$(call HANDOFF_SDC,shift)
	cp $(TOP)/filled.gds $(VIEWS)/$(PRODUCT).gds
	cp $(TOP)/final.v $(VIEWS)/$(PRODUCT).v
	cp $(LANE)/final.v $(VIEWS)/tracking_lane.v
	cp $(TOP_PARASITICS)/parasitics/$(SPEF_CORNER_slow).spef $(VIEWS)/$(PRODUCT)_slow.spef
	cp $(TOP_PARASITICS)/parasitics/$(SPEF_CORNER_fast).spef $(VIEWS)/$(PRODUCT)_fast.spef
	cp $(LANE_PARASITICS)/parasitics/$(SPEF_CORNER_slow).spef $(VIEWS)/tracking_lane_slow.spef
	cp $(LANE_PARASITICS)/parasitics/$(SPEF_CORNER_fast).spef $(VIEWS)/tracking_lane_fast.spef
	sed -i '1{/generated-by:/d}' $(VIEWS)/$(PRODUCT).lef $(VIEWS)/$(PRODUCT)_*.lib
	sed -i '1i # Abstract of the routed top, written by $(VIEWS_COMMAND) (scripts/top_views.tcl)' $(VIEWS)/$(PRODUCT).lef
	for corner in slow typ fast; do \
	    sed -i "1i /* Timing view of the routed top on sign-off's $${corner/typ/typical} parasitics, written by $(VIEWS_COMMAND) (scripts/top_views.tcl) */" \
	        $(VIEWS)/$(PRODUCT)_$$corner.lib; \
	done
	for corner in slow typ fast; do grep -q "cell *( *\"*$(PRODUCT)\"* *)" $(VIEWS)/$(PRODUCT)_$$corner.lib \
	    || { echo "FAIL views: no $(PRODUCT) cell in the $$corner Liberty"; exit 1; }; done
	grep -q "^MACRO $(PRODUCT) *$$" $(VIEWS)/$(PRODUCT).lef || { echo "FAIL views: no $(PRODUCT) abstract"; exit 1; }
	ls -l $(VIEWS)

# The views are checked as the chip reads them: the abstract against the
# DEF and the pin script, the GDS of both levels against any shape on
# TopMetal2 or TopVia2, which the chip owns over the block, and a
# netlist holding only the macro, timed with each corner's Liberty and
# compared port by port with flat timing of the hand-off netlists on
# that corner's parasitics. A model arc may differ from
# flat timing by 50 ps, under 1% of the longest clock-to-output arc. A
# miss listed in signoff/pending stays open without failing the target.
.PHONY: views-check
VIEWS_TOLERANCE := 0.050
VIEWS_LEFS       = $(CELL_LEFS) $(SRAM_LEFS) $(LANE)/tracking_lane.lef
VIEWS_VERDICT    = grep -E '^(PASS|FAIL|readback_)' $(1) || tail -5 $(1)
VIEWS_FLAT       = LEVEL=$(PRODUCT) CORNER=$(1) TOP_SDC=$(VIEWS)/$(PRODUCT)_$(1).func.sdc \
    TOP_NETLIST=$(VIEWS)/$(PRODUCT).v TOP_SPEF=$(VIEWS)/$(PRODUCT)_$(1).spef \
    LANE_NETLIST=$(VIEWS)/tracking_lane.v LANE_SPEF=$(VIEWS)/tracking_lane_$(1).spef OUT=$(VIEWS_WORK)/flat_$(1).txt \
    $(STA_SCRIPT) scripts/readback_flat.tcl > $(VIEWS_WORK)/flat_$(1).log 2>&1 || { tail -5 $(VIEWS_WORK)/flat_$(1).log; exit 1; }; \
    scripts/spef_warnings.sh $(VIEWS_WORK)/flat_$(1).log "readback_flat $(1)"
VIEWS_READBACK   = status=0; LEVEL=$(PRODUCT) CORNER=$(1) LEF=$(VIEWS)/$(PRODUCT).lef LIB=$(VIEWS)/$(PRODUCT)_$(1).lib \
    SDC=$(VIEWS)/$(PRODUCT)_$(1).func.sdc FLAT=$(VIEWS_WORK)/flat_$(1).txt TOLERANCE=$(VIEWS_TOLERANCE) \
    WORK=$(VIEWS_WORK)/readback $(PNR_SCRIPT) scripts/readback.tcl > $(VIEWS_WORK)/readback_$(1).log 2>&1 || status=$$?; \
    $(call VIEWS_VERDICT,$(VIEWS_WORK)/readback_$(1).log); scripts/listed_misses.sh $(VIEWS_WORK)/readback_$(1).log $$status

# Each hand-off netlist must name exactly the nets and pins of its SPEF
# at each corner
NETLIST_SPEF     = status=0; python3 scripts/check_netlist_spef.py --top $(1) --spef $(VIEWS)/$(1)_$(3).spef \
    $(foreach netlist,$(2),--netlist $(netlist)) $(foreach lef,$(VIEWS_LEFS),--lef $(lef)) \
    > $(VIEWS_WORK)/netlist_spef_$(1)_$(3).log 2>&1 || status=$$?; \
    grep -A 10 -E '^(PASS|FAIL)' $(VIEWS_WORK)/netlist_spef_$(1)_$(3).log || tail -5 $(VIEWS_WORK)/netlist_spef_$(1)_$(3).log; exit $$status

views-check: views
	status=0; LEVEL=$(PRODUCT) LEFS="$(VIEWS_LEFS)" DEF=$(TOP)/final.def LEF=$(VIEWS)/$(PRODUCT).lef PIN_SCRIPT=$(TOP_FLOW)/pins.tcl \
	    $(PNR_SCRIPT) scripts/check_lef.tcl > $(VIEWS_WORK)/check_lef.log 2>&1 || status=$$?; \
	$(call VIEWS_VERDICT,$(VIEWS_WORK)/check_lef.log); exit $$status
	python3 scripts/chip_layer_empty.py tracking_lane $(LANE)/filled.gds $(PRODUCT) $(VIEWS)/$(PRODUCT).gds
	$(call NETLIST_SPEF,tracking_lane,$(VIEWS)/tracking_lane.v,slow)
	$(call NETLIST_SPEF,tracking_lane,$(VIEWS)/tracking_lane.v,fast)
	$(call NETLIST_SPEF,$(PRODUCT),$(VIEWS)/$(PRODUCT).v $(VIEWS)/tracking_lane.v,slow)
	$(call NETLIST_SPEF,$(PRODUCT),$(VIEWS)/$(PRODUCT).v $(VIEWS)/tracking_lane.v,fast)
	$(call VIEWS_FLAT,slow)
	$(call VIEWS_READBACK,slow)
	$(call VIEWS_FLAT,fast)
	$(call VIEWS_READBACK,fast)

# ======================================================================
# Checks
# ======================================================================

early: early-lane early-top
check-floorplan: check-floorplan-lane check-floorplan-top
bench: bench-lane bench-top

early-lane: $(LANE)/placed.def
	signoff run $(LANE_SIGNOFF) --early $(LANE)/placed.def --out build/signoff/$(LANE_LEVEL).early

# The top's placed DEF is judged where the last placement of the current
# netlist passed, and its synthesized netlist otherwise.
early-top: $(TOP)/synth.v
	if [[ $(TOP)/placed.def -nt $(TOP)/synth.v ]]; then design=$(TOP)/placed.def; else design=$(TOP)/synth.v; fi; \
	signoff run $(TOP_SIGNOFF) --early $$design --out build/signoff/$(PRODUCT).early

check-floorplan-lane: $(LANE)/placed.def $(LANE)/synth.v
	LANE_DIR=$(LANE) scripts/check_floorplan.sh $(LANE_LEVEL) $(LANE)/placed.def $(LANE)/synth.v

check-floorplan-top: $(TOP)/placed.def $(TOP)/synth.v
	LANE_DIR=$(LANE) scripts/check_floorplan.sh $(PRODUCT) $(TOP)/placed.def $(TOP)/synth.v

# Each bench run has a folder of its own, so that it never empties a
# full sign-off run that flat timing reads
bench-lane:
	signoff run $(LANE_SIGNOFF) --only lock,design,bench,mutants --out build/signoff/$(LANE_LEVEL)_bench

bench-top:
	signoff run $(TOP_SIGNOFF) --only lock,design,bench,mutants --out build/signoff/$(PRODUCT)_bench

# ======================================================================
# Scan shift through every chain of the routed netlists
# ======================================================================

.PHONY: scan-sim scan-sim-lane scan-sim-top

scan_chains = build/$(1)/orfs/reports/ihp-sg13g2/$(1)/base/scan_chains.rpt

scan-sim: scan-sim-lane scan-sim-top

scan-sim-lane: $(LANE)/final.def
	tools/sim_scan.sh $(CHECKS)/scan/lane $(call orfs_result,$(LANE_LEVEL))/6_final.v $(call scan_chains,$(LANE_LEVEL))

scan-sim-top: $(TOP)/final.def $(LANE)/final.def
	tools/sim_scan.sh $(CHECKS)/scan/top $(call orfs_result,$(PRODUCT))/6_final.v $(call scan_chains,$(PRODUCT)) \
	    $(call orfs_result,$(LANE_LEVEL))/6_final.v $(call scan_chains,$(LANE_LEVEL))

# ======================================================================
# Checks of the project that sign-off does not make
# ======================================================================

.PHONY: checks idle-power four-state loop-latency utilization memory-reset-check residual-bound

checks: loop-latency four-state utilization idle-power memory-reset-check residual-bound

# The 6-channel block's loop latency is measured in one lane alone, and
# the derivative's in every channel of its top
loop-latency:
	scripts/loop_latency.sh $(LATENCY_ARGS)

four-state: $(LANE)/synth.v $(TOP)/synth.v
	scripts/four_state.sh $(FOUR_STATE_ARGS)
	BUILD_DIR=$(CHECKS)/checks/four_state_netlist scripts/four_state.sh $(TOP)/synth.v $(LANE)/synth.v

# The coefficient and twiddle memories keep their words through a core
# reset, so the pin must reach no register on their ports, nor the enable
# of the gate that clocks them, except through a register's data input.
# A miss listed in signoff/pending stays open without failing the target.
MEMORY_RESET := $(CHECKS)/checks/memory_reset_$(PRODUCT)

memory-reset-check:
	mkdir -p $(MEMORY_RESET)
	status=0; python3 scripts/memory_reset_check.py --top $(PRODUCT) $(addprefix --parameter ,$(TOP_PARAMETERS)) \
	    --cells scripts/memory_reset_cells.v --work $(MEMORY_RESET) $(TOP_RTL) > $(MEMORY_RESET)/check.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|memory-reset)' $(MEMORY_RESET)/check.log; scripts/listed_misses.sh $(MEMORY_RESET)/check.log $$status

# The residual CORDIC against the bound of the lane chapter, section 2.6
residual-bound:
	python3 scripts/cordic_error.py

utilization: $(LANE)/placed.def $(TOP)/placed.def $(LANE)/tracking_lane.lef
	BUILD_DIR=$(CHECKS)/checks/utilization scripts/utilization.sh $(PRODUCT) \
	    $(LANE)/placed.def $(TOP)/placed.def $(LANE)/synth.v $(TOP)/synth.v $(LANE)/tracking_lane.lef

# Idle power is taken on the routed top and lane with sign-off's
# parasitics of each corner, at the lane count of the testbench workload,
# which the product's bench defines and vectors select.
idle-power: $(TOP)/final.v $(LANE)/final.v $(call parasitics,$(TOP_PARASITICS)) $(call parasitics,$(LANE_PARASITICS))
	python3 scripts/check_signoff_run.py $(TOP_PARASITICS) $(PRODUCT) $(TOP)/final.def
	python3 scripts/check_signoff_run.py $(LANE_PARASITICS) tracking_lane $(LANE)/final.def
	BUILD_DIR=$(CHECKS)/checks/idle_power BENCH_DEFINES="$(BENCH_DEFINES)" BENCH_CASES=$(BENCH_CASES) \
	    scripts/idle_power.sh $(PRODUCT) $(TOP)/final.v $(LANE)/final.v \
	    $(TOP_PARASITICS)/parasitics $(LANE_PARASITICS)/parasitics

# ======================================================================
# Supply current at the fast corner
# ======================================================================

# Sign-off judges power and IR drop at the slow corner, while the chip
# sizes its grid for the larger current of the fast corner. These runs
# measure the same workload there, and the top counts each lane at the
# lane's own fast-corner power.
.PHONY: fast-power current-density

FAST_CORNER   := fast_1p32V_m40C
FAST_LANE_OUT ?= build/power_fast/$(LANE_LEVEL)
FAST_TOP_OUT  ?= build/power_fast/$(PRODUCT)
TECH_LEF      := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

fast-power: $(FAST_LANE_OUT)/report.json $(FAST_TOP_OUT)/report.json

# The top takes a lane's power only from a run that read the lane's GDS,
# so the lane's run includes its DRC.
$(FAST_LANE_OUT)/report.json: $(LANE)/final.def $(LANE)/final.gds $(LANE_SIGNOFF)
	signoff run $(LANE_SIGNOFF) --only power,ir,drc -D power_corner=$(FAST_CORNER) --out $(FAST_LANE_OUT)

$(FAST_TOP_OUT)/report.json: $(FAST_LANE_OUT)/report.json $(TOP)/final.def $(TOP)/final.gds $(LANE_SIGNOFF_VIEWS) $(TOP_SIGNOFF)
	signoff run $(TOP_SIGNOFF) --only power,ir -D power_corner=$(FAST_CORNER) \
	    -D lane_report=$(FAST_LANE_OUT)/report.json --out $(FAST_TOP_OUT)

# Every supply segment of both levels at the fast corner against the
# kit's DC limits. Widths come from the DEF and from the supply pins of
# the cells, SRAMs and lanes.
current-density: fast-power
	mkdir -p $(CHECKS)/checks
	python3 scripts/current_density.py $(TECH_LEF) \
	    $(LANE_LEVEL):$(LANE)/final.def:$(FAST_LANE_OUT)/ir \
	    $(PRODUCT):$(TOP)/final.def:$(FAST_TOP_OUT)/ir \
	    --corner $(FAST_CORNER) --lef $(filter-out $(TECH_LEF),$(CELL_LEFS)) $(SRAM_LEFS) $(LANE)/tracking_lane.lef \
	    | tee $(CHECKS)/checks/current_density.log

# ======================================================================
# Pictures of the placed and routed levels
# ======================================================================

CELL_LEFS   := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SRAM_LEFS   := $(foreach cell,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
                   RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist, \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(cell).lef)
PICTURE      = QT_QPA_PLATFORM=offscreen LEFS="$(1)" DEF=$(2) PNG=$(3) \
    nice openroad -no_init -no_splash -exit flow/partinico_pm/picture.tcl > $(3:.png=_png.log) 2>&1

pictures: $(LANE)/placed.png $(LANE)/final.png $(TOP)/placed.png $(TOP)/final.png

$(LANE)/placed.png: $(LANE)/placed.def
	$(call PICTURE,$(CELL_LEFS),$<,$@)

$(LANE)/final.png: $(LANE)/final.def
	$(call PICTURE,$(CELL_LEFS),$<,$@)

$(TOP)/placed.png: $(TOP)/placed.def
	$(call PICTURE,$(CELL_LEFS) $(SRAM_LEFS) $(LANE)/tracking_lane.lef,$<,$@)

$(TOP)/final.png: $(TOP)/final.def
	$(call PICTURE,$(CELL_LEFS) $(SRAM_LEFS) $(LANE)/tracking_lane.lef,$<,$@)

# Overflow of the top's first global route, by region, over the floorplan
congestion-map: $(TOP)/placed.def
	python3 scripts/congestion_map.py $(TOP)/placed.def $(call orfs_report,$(PRODUCT))/congestion.rpt $(TOP)/congestion.png \
	    $(CELL_LEFS) $(SRAM_LEFS) $(LANE)/tracking_lane.lef

# The README's small picture of the routed top is this target's output, committed as it is
readme-picture: $(TOP)/final.def
	PNG_WIDTH=800 $(call PICTURE,$(CELL_LEFS) $(SRAM_LEFS) $(LANE)/tracking_lane.lef,$<,$(TOP)/readme.png)
	mkdir -p doc/images
	cp $(TOP)/readme.png doc/images/$(PRODUCT).png

# ======================================================================
# Flat timing and clock across both levels
# ======================================================================

# Flat timing reads each level's routed netlist and parasitics from that
# level's sign-off run, which must have read the DEF that is built now,
# so that its margins are taken on sign-off's own extraction.
FLAT        := $(CHECKS)/flat
SIGNOFF_LANE_RUN ?= build/signoff/$(LANE_LEVEL)
SIGNOFF_TOP_RUN  ?= build/signoff/$(PRODUCT)
signoff_corner    = $$(case "$(1)" in slow) echo slow_1p08V_125C;; typ) echo typ_1p20V_25C;; fast) echo fast_1p32V_m40C;; *) echo "$(1)";; esac)
FLAT_INPUTS  = LEVEL=$(PRODUCT) MODE=$(2) CORNER=$(1) TOP_SDC=constraints/$(PRODUCT).$(2).sdc \
    LANE_NETLIST=$(SIGNOFF_LANE_RUN)/layout/final.v \
    LANE_SPEF=$(SIGNOFF_LANE_RUN)/parasitics/$(call signoff_corner,$(1)).spef \
    TOP_NETLIST=$(SIGNOFF_TOP_RUN)/layout/final.v \
    TOP_SPEF=$(SIGNOFF_TOP_RUN)/parasitics/$(call signoff_corner,$(1)).spef
FLAT_SIGNOFF_FILES = layout/final.v parasitics/slow_1p08V_125C.spef parasitics/typ_1p20V_25C.spef parasitics/fast_1p32V_m40C.spef
FLAT_SIGNOFF_RUNS  = python3 scripts/check_signoff_run.py $(SIGNOFF_LANE_RUN) tracking_lane $(LANE)/final.def $(FLAT_SIGNOFF_FILES) && \
    python3 scripts/check_signoff_run.py $(SIGNOFF_TOP_RUN) $(PRODUCT) $(TOP)/final.def $(FLAT_SIGNOFF_FILES)
STA_SCRIPT  := nice sta -no_init -no_splash -threads 4 -exit

# $(call FLAT_RUN,CORNER,SCRIPT,MODE) passes only with PASS lines and no
# FAIL line, and a warning on a line of either SPEF adds a FAIL line
FLAT_RUN     = mkdir -p $(FLAT) && log=$(FLAT)/$(2)_$(3)_$(1).log && status=0 && \
    $(call FLAT_INPUTS,$(1),$(3)) REPORT=$(FLAT)/$(2)_$(3)_$(1).rpt \
    $(STA_SCRIPT) scripts/$(2).tcl > $$log 2>&1 || status=$$?; \
    spef=$$(scripts/spef_warnings.sh $$log "$(2) $(3) $(1)") || true; echo "$$spef" >> $$log; \
    grep -E '^(PASS|FAIL|flat_)' $$log || tail -5 $$log; \
    { grep -q '^PASS' $$log && ! grep -q '^FAIL' $$log; } || status=1; exit $$status

# Scan chains cross the lane edge, so shift mode is timed flat too
FLAT_TIMING_RUNS := func:slow func:fast shift:slow shift:fast

# Sign-off's parasitics hold no fill. Fill drawn as grounded metal cost
# flat timing 40 ps of setup in func mode and 80 ps in shift mode on
# sign-off's extraction of the layouts of release 1.2 (run record
# "Release 2.1"), and up to 17 ps of hold on the flow's extraction of
# earlier layouts (run record "Fill and density of both levels"), so
# flat timing keeps the larger of each in hand, and make fill-timing
# times the fill itself.
FLAT_SETUP_MARGIN := 0.080
FLAT_HOLD_MARGIN  := 0.017

flat-timing: $(LANE)/final.def $(TOP)/final.def
	$(FLAT_SIGNOFF_RUNS)
	misses=0; \
	for run in $(FLAT_TIMING_RUNS); do \
	    ( export SETUP_MARGIN=$(FLAT_SETUP_MARGIN) HOLD_MARGIN=$(FLAT_HOLD_MARGIN); \
	      $(call FLAT_RUN,$${run#*:},flat_timing,$${run%:*}) ) || misses=$$((misses + 1)); \
	done; \
	echo "flat-timing: $$misses of $(words $(FLAT_TIMING_RUNS)) runs missed"; exit $$((misses > 0))

# The insertion and skew limits are slow-corner budgets, and the lane
# path registers are held to the lane mean at every corner
FLAT_CLOCK_CORNERS := slow typ fast

flat-clock: $(LANE)/final.def $(TOP)/final.def
	$(FLAT_SIGNOFF_RUNS)
	misses=0; \
	for corner in $(FLAT_CLOCK_CORNERS); do \
	    ( $(call FLAT_RUN,$$corner,flat_clock,func) ) || misses=$$((misses + 1)); \
	done; \
	echo "flat-clock: $$misses of $(words $(FLAT_CLOCK_CORNERS)) corners missed"; exit $$((misses > 0))

# ======================================================================
# Stage timing against sign-off
# ======================================================================

# The flow's worst slack at placement, after the tree, after global route
# and after detailed route, in both modes at both corners, is tabled for
# the lane and the top against each level's sign-off run. The routed
# stage is extracted with sign-off's rules and corner scaling, and must
# come within 50 ps of sign-off. The flow's own final report (one
# extraction with the database's cut resistance at both corners) is
# tabled beside it. Each corner is timed in a session of its own, as
# sign-off times it, because a session with both corners picks the port
# budgets' reference register over both and read the lane's slow hold
# 7 ps away from sign-off.
CORRELATION_RC        ?= flow/common/layer_rc.tcl
CORRELATION_DIR       ?= correlation
CORRELATION_LANE_LIBS ?= $(LANE_HANDOFF_LIBS)
CORRELATION_ARGS      ?=
CORRELATION_LEVELS     = $(LANE_LEVEL) $(PRODUCT)
correlation_base       = $(call orfs_base,$(1))
correlation_result     = $(call orfs_result,$(1))
correlation_run        = build/signoff/$(1)

STAGE_ODB_place := 3_place
STAGE_ODB_cts   := 4_cts
STAGE_ODB_grt   := 5_1_grt
correlation_logs = $(foreach mode,func shift,$(foreach stage,place cts grt route,$(foreach corner,slow fast, \
    build/$(1)/$(CORRELATION_DIR)/logs/$(stage)_$(mode)_$(corner).log)) build/$(1)/$(CORRELATION_DIR)/logs/flow_$(mode)_both.log)
CORRELATION_LOGS = $(foreach level,$(CORRELATION_LEVELS),$(call correlation_logs,$(level)))

# A log is named build/LEVEL/DIR/logs/STAGE_MODE_CORNER.log
log_level   = $(word 2,$(subst /, ,$(1)))
log_part    = $(word $(2),$(subst _, ,$(basename $(notdir $(1)))))
lane_level  = $(filter tracking_lane%,$(1))
stage_odb   = $(if $(filter route flow,$(2)),$(call correlation_result,$(1))/6_final.odb,$(call correlation_base,$(1))/$(STAGE_ODB_$(2)).odb)
stage_lefs  = $(CELL_LEFS) $(if $(call lane_level,$(1)),,$(SRAM_LEFS) $(LANE)/tracking_lane.lef)
stage_tool  = $(if $(filter route,$(1)),$(ROUTED_TIMING),$(PNR_SCRIPT))

# A run that fails leaves its log, and the table then fails on it
$(CORRELATION_LOGS): FORCE
	mkdir -p $(@D)
	LEVEL=$(call log_level,$@) STAGE=$(call log_part,$@,1) MODE=$(call log_part,$@,2) \
	    CORNERS="$(subst both,slow fast,$(call log_part,$@,3))" \
	    ODB=$(call stage_odb,$(call log_level,$@),$(call log_part,$@,1)) \
	    DEF=$(call correlation_result,$(call log_level,$@))/6_final.def LEFS="$(call stage_lefs,$(call log_level,$@))" \
	    SDC=constraints/$(if $(call lane_level,$(call log_level,$@)),tracking_lane,$(call log_level,$@)).$(call log_part,$@,2).sdc \
	    RC=$(CORRELATION_RC) LIBS="$(if $(call lane_level,$(call log_level,$@)),,$(CORRELATION_LANE_LIBS))" \
	    WORK=build/$(call log_level,$@)/$(CORRELATION_DIR)/parasitics FLOW_HOME=$(FLOW_HOME) \
	    /usr/bin/time -f "stage_timing_time %e s" $(call stage_tool,$(call log_part,$@,1)) scripts/stage_timing.tcl > $@ 2>&1 \
	    || echo "FAIL stage_timing: exit status $$?" >> $@
	grep -E '^(stage_timing |FAIL)' $@ || tail -5 $@

# Each level's table reads a sign-off run of the DEF that is built now
correlation_table = python3 scripts/check_signoff_run.py $(call correlation_run,$(1)) \
    $(if $(call lane_level,$(1)),tracking_lane,$(1)) build/$(1)/final.def && \
    python3 scripts/correlation.py --level $(1) --signoff $(call correlation_run,$(1))/report.json $(CORRELATION_ARGS) \
        --rst build/$(1)/$(CORRELATION_DIR)/$(1).rst --csv build/$(1)/$(CORRELATION_DIR)/$(1).csv $(call correlation_logs,$(1))

.PHONY: correlation
correlation:
	$(MAKE) --no-print-directory -j2 $(CORRELATION_LOGS)
	status=0; $(foreach level,$(CORRELATION_LEVELS),{ $(call correlation_table,$(level)); } || status=1;) exit $$status

# ======================================================================
# Antennas across the lane edge
# ======================================================================

# Sign-off reads no antenna across a hardened block's edge, so the top's
# GDS gets the stricter reading of the kit's deck, which takes over
# twenty minutes and is left out of CI. The deck reads no fill layer.
.PHONY: antenna-strict
antenna-strict: $(TOP)/filled.gds
	scripts/antenna_strict.sh $(TOP)/filled.gds $(PRODUCT) $(CHECKS)/antenna

# ======================================================================
# Spare cells and the metal-only ECO rehearsal
# ======================================================================

.PHONY: spare-list eco-rehearsal

# The integration notes include the generated tables of spare clusters
spare-list: $(LANE)/final.def $(TOP)/final.def
	tclsh scripts/spare_list.tcl $(SPARE_TABLES) $(LANE_LEVEL)=$(LANE)/final.def $(PRODUCT)=$(TOP)/final.def

# A spare buffer is joined into a net with slack to spare on a copy of
# the routed top, in a flow variant of its own, and the base layers of
# the new GDS must equal those of the routed top. Nothing here ships,
# and neither sign-off nor the views read the variant.
ECO_SPARE   ?= spare_apb0_buf1_0
ECO_VARIANT := eco_rehearsal
ECO_RESULT   = $(TOP)/orfs/results/ihp-sg13g2/$(PRODUCT)/$(ECO_VARIANT)
ECO_LOG     := $(CHECKS)/eco_rehearsal
ECO_RUN      = ECO_SPARE=$(ECO_SPARE) ECO_STEP=$(1) $(call orfs,$(PRODUCT),FLOW_VARIANT=$(ECO_VARIANT) \
    RUN_SCRIPT=$(CURDIR)/scripts/eco_rehearsal.tcl run) > $(ECO_LOG)/$(1).log 2>&1 || true; \
    grep -E '^(PASS|FAIL|eco_)' $(ECO_LOG)/$(1).log || tail -20 $(ECO_LOG)/$(1).log; \
    grep -q '^PASS eco rehearsal' $(ECO_LOG)/$(1).log && ! grep -q '^FAIL' $(ECO_LOG)/$(1).log

eco-rehearsal: $(TOP)/final.def
	rm -rf $(ECO_LOG) $(TOP)/orfs/*/ihp-sg13g2/$(PRODUCT)/$(ECO_VARIANT)
	mkdir -p $(ECO_RESULT) $(ECO_LOG)
	for suffix in odb sdc spef; do cp $(TOP_RESULT)/6_final.$$suffix $(ECO_RESULT)/eco_start.$$suffix; done
	$(call ECO_RUN,edit)
	$(call orfs,$(PRODUCT),FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds) > $(ECO_LOG)/final.log 2>&1 \
	    || { tail -20 $(ECO_LOG)/final.log; exit 1; }
	$(call ECO_RUN,check)
	nice python3 scripts/base_layer_xor.py $(TOP)/final.gds $(ECO_RESULT)/6_final.gds > $(ECO_LOG)/xor.log 2>&1 || true
	grep -E '^(PASS|FAIL)' $(ECO_LOG)/xor.log || tail -5 $(ECO_LOG)/xor.log
	grep -q '^PASS base layers' $(ECO_LOG)/xor.log

# ======================================================================
# CI and sign-off
# ======================================================================

CI_STEPS := memory-reset-check residual-bound synth-lane synth-top equiv-lane equiv-top \
            place-lane early-lane check-floorplan-lane route-lane views-lane \
            place-top early-top check-floorplan-top route-top \
            equiv-final-lane equiv-final-top
CI_STEPS += scan-sim-lane scan-sim-top

# The benches read only the RTL and the testbenches, and the derivative's
# steps only its own build folders, so they run beside the 6-channel
# block's steps. One after the other, the 6-channel block's steps alone
# took 37 minutes with the routed checks and the ECO stage of release
# 3.0, on a machine that ran a sign-off beside them.
CI_BESIDE := bench-lane bench-top partinico_pm12:bench-top
CI_BESIDE += $(addprefix partinico_pm12:,memory-reset-check synth-lane equiv-lane place-lane early-lane check-floorplan-lane route-lane \
             views-lane synth-top equiv-top place-top early-top check-floorplan-top route-top \
             equiv-final-lane equiv-final-top scan-sim-lane scan-sim-top)

ci:
	MAKE="$(MAKE)" scripts/run_steps.sh $(addprefix --beside ,$(CI_BESIDE)) $(CI_STEPS)

# make signoff builds both products from their netlists and signs off
# their four levels: each level's run renews the record, a second run
# with the release bars goes into a folder of its own (the sign-off
# command keeps the two apart), and the project's own scripts run after
# them, any miss among them failing the target. SIGNOFF_ARGS= and
# SIGNOFF_RELEASE= leave out the record and the release runs.
SIGNOFF_ARGS    ?= --record
SIGNOFF_CORES   ?= 4
SIGNOFF_RELEASE ?= 1

# The products run one after the other, because two tops' record runs
# beside their density runs and the lanes' release runs outgrew the
# machine's 47 GB and were killed for memory (run record "Release 3.0",
# section 7). PRODUCT given on the command line narrows the target to
# that product.
SIGNOFF_PRODUCTS := $(if $(filter command line environment,$(origin PRODUCT)),$(PRODUCT),$(PRODUCTS))

.PHONY: signoff-product signoff-chain signoff-lane signoff-top density-lane density-top own-checks release-runs \
        release-lane release-top $(addprefix signoff-,$(PRODUCTS))
signoff:
	$(MAKE) --no-print-directory -j1 $(addprefix signoff-,$(SIGNOFF_PRODUCTS))

$(addprefix signoff-,$(PRODUCTS)): signoff-%:
	$(MAKE) --no-print-directory PRODUCT=$* signoff-product

# A top's layout checks trust its lane's GDS only from a passed run of
# that lane, so the lane is signed off first. The density runs read only
# the filled GDS, and the lane's release run only the lane, so they then
# go beside the chain of the top's run, its own checks and its release
# run. The top's run holds the committed hand-off views to the rebuilt
# ones.
signoff-product: route-lane fill-lane route-top fill-top views
	$(MAKE) --no-print-directory PRODUCT=$(PRODUCT) signoff-lane
	$(MAKE) --no-print-directory -k -j4 PRODUCT=$(PRODUCT) signoff-chain density-lane density-top \
	    $(if $(SIGNOFF_RELEASE),release-lane)

signoff-chain:
	$(MAKE) --no-print-directory PRODUCT=$(PRODUCT) signoff-top
	$(MAKE) --no-print-directory -k -j3 PRODUCT=$(PRODUCT) own-checks $(if $(SIGNOFF_RELEASE),release-top)

signoff-lane: route-lane fill-lane
	signoff run $(LANE_SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

signoff-top: route-top fill-top views
	signoff run $(TOP_SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

density-lane: fill-lane
	signoff run signoff/$(LANE_LEVEL)_density.toml --only drc -j 2 --out build/signoff/$(LANE_LEVEL)_density

density-top: fill-top
	signoff run signoff/$(PRODUCT)_density.toml --only drc -j 2 --out build/signoff/$(PRODUCT)_density

own-checks: scan-sim flat-timing flat-clock checks views-check antenna-strict current-density fill-timing correlation

release-runs: release-lane release-top

release-lane:
	signoff run $(LANE_SIGNOFF) -j $(SIGNOFF_CORES) --release --out build/signoff/release_$(LANE_LEVEL)

release-top:
	signoff run $(TOP_SIGNOFF) -j $(SIGNOFF_CORES) --release --out build/signoff/release_$(PRODUCT)

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(addprefix build/,tracking_lane tracking_lane_pm12 $(PRODUCTS)) build/signoff

FORCE:
