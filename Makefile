# Forsythia-MFM build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export BUILD_DIR ?= build/flow
export THREADS ?= 4
# Thread count of each layout stage. A stage's result depends on its thread count (placement and detailed
# routing split their work by thread), so each is fixed here and a build repeats exactly whatever THREADS
# says; THREADS sets only the commands outside the stages. These are the counts that built the recorded layout.
THREADS_floorplan := 8
THREADS_scan := 8
THREADS_pdn := 8
THREADS_gpl := 4
THREADS_place := 4
THREADS_cts := 4
THREADS_grt := 4
THREADS_route := 12
THREADS_finish := 12
B := $(BUILD_DIR)
OPENROAD := openroad -no_init -no_splash -exit
KLAYOUT := klayout -zz
PLATFORM := $(FLOW_HOME)/platforms/asap7
VIEWS := build/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift

# Stage keys
# Each stage is keyed on the content of its own inputs and on the key of the stage before it,
# so that a stage reruns when and only when something it depends on has changed.
hash = $(shell cat $(2) 2>/dev/null | (echo '$(1)'; cat) | sha256sum | cut -c1-16)
KEY_synth := $(call hash,,$(sort $(wildcard rtl/*.sv)) design.json flow/synth.tcl)
KEY_floorplan := $(call hash,$(KEY_synth),flow/settings.tcl flow/floorplan.tcl)
KEY_scan := $(call hash,$(KEY_floorplan),flow/scan_swap.tcl)
KEY_pdn := $(call hash,$(KEY_scan),flow/pdn.tcl)
KEY_gpl := $(call hash,$(KEY_pdn),flow/global_place.tcl flow/scan_stitch.tcl constraints/forsythia_mfm.sdc)
KEY_place := $(call hash,$(KEY_gpl),flow/place.tcl)
KEY_cts := $(call hash,$(KEY_place),flow/cts.tcl flow/scan_order.tcl)
KEY_grt := $(call hash,$(KEY_cts),flow/global_route.tcl)
KEY_route := $(call hash,$(KEY_grt),flow/route.tcl)
KEY_eco := $(call hash,$(KEY_route),flow/eco.tcl)
KEY_eco2 := $(call hash,$(KEY_eco),flow/eco.tcl)
KEY_finish := $(call hash,$(KEY_eco2),flow/finish.tcl flow/gds.py)
KEY_drop := $(call hash,$(KEY_pdn),flow/drop.tcl)
KEY_views := $(call hash,$(KEY_finish),flow/views.tcl)
export TRIAL_ORIENT
TRIAL_NAME := trial$(if $(TRIAL_ORIENT),_$(TRIAL_ORIENT))
KEY_$(TRIAL_NAME) := $(call hash,$(TRIAL_ORIENT),flow/settings.tcl flow/trial_sram.tcl flow/pdn.tcl)

STAGES := synth floorplan scan pdn gpl place cts grt route eco eco2 finish

.PHONY: all $(STAGES) bumps drop trial views signoff ci model cases images clean FORCE
all: finish

# Rewrite a key file only when its content changes
$(B)/keys/%: FORCE
	@mkdir -p $(@D) $(B)/logs
	@echo '$(KEY_$*)' | cmp -s - $@ || echo '$(KEY_$*)' > $@

# Stages
synth: $(B)/1_synth.v
$(B)/1_synth.v: $(B)/keys/synth
	@echo "make: synth ($(KEY_synth))"
	yosys -c flow/synth.tcl 2>&1 | tee $(B)/logs/1_synth.log > /dev/null
	@tail -8 $(B)/logs/1_synth.log | grep --line-buffered '^synth:' || true

floorplan: $(B)/2_floorplan.odb
$(B)/2_floorplan.odb: $(B)/keys/floorplan | $(B)/1_synth.v
	@echo "make: floorplan ($(KEY_floorplan))"
	THREADS=$(THREADS_floorplan) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(B)/logs/2_floorplan.log | grep --line-buffered -E '^(floorplan:|Error|\[ERROR)'

scan: $(B)/3_scan.odb
$(B)/3_scan.odb: $(B)/keys/scan | $(B)/2_floorplan.odb
	@echo "make: scan ($(KEY_scan))"
	THREADS=$(THREADS_scan) $(OPENROAD) flow/scan_swap.tcl 2>&1 | tee $(B)/logs/3_scan.log | grep --line-buffered -E '^(scan_swap:|Error|\[ERROR)'

pdn: $(B)/4_pdn.odb
$(B)/4_pdn.odb: $(B)/keys/pdn | $(B)/3_scan.odb
	@echo "make: pdn ($(KEY_pdn))"
	THREADS=$(THREADS_pdn) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(B)/logs/4_pdn.log | grep --line-buffered -E '^(pdn:|Error|\[ERROR)'

gpl: $(B)/5_global_place.odb
$(B)/5_global_place.odb: $(B)/keys/gpl | $(B)/4_pdn.odb
	@echo "make: gpl ($(KEY_gpl))"
	THREADS=$(THREADS_gpl) $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(B)/logs/5_global_place.log | grep --line-buffered -E '^(place:|scan_stitch:|Error|\[ERROR)'

place: $(B)/5_place.odb
$(B)/5_place.odb: $(B)/keys/place | $(B)/5_global_place.odb
	@echo "make: place ($(KEY_place))"
	THREADS=$(THREADS_place) $(OPENROAD) flow/place.tcl 2>&1 | tee $(B)/logs/5_place.log | grep --line-buffered -E '^(place:|scan_stitch:|Error|\[ERROR)'

cts: $(B)/6_cts.odb
$(B)/6_cts.odb: $(B)/keys/cts | $(B)/5_place.odb
	@echo "make: cts ($(KEY_cts))"
	THREADS=$(THREADS_cts) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(B)/logs/6_cts.log | grep --line-buffered -E '^(cts:|Error|\[ERROR)'

grt: $(B)/7_global_route.odb
$(B)/7_global_route.odb: $(B)/keys/grt | $(B)/6_cts.odb
	@echo "make: grt ($(KEY_grt))"
	THREADS=$(THREADS_grt) $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(B)/logs/7_global_route.log | grep --line-buffered -E '^(grt:|Error|\[ERROR)'

route: $(B)/7_route.odb
$(B)/7_route.odb: $(B)/keys/route | $(B)/7_global_route.odb
	@echo "make: route ($(KEY_route))"
	THREADS=$(THREADS_route) $(OPENROAD) flow/route.tcl 2>&1 | tee $(B)/logs/7_route.log | grep --line-buffered -E '^(route:|Error|\[ERROR)'

# Timing ECO on the routed database
# Its thread count is fixed in the script, so that the repair repeats exactly whatever THREADS the rest of the
# build uses. It runs in three sessions (repair, detailed route, report), so that the router's session holds no
# timing data.
eco: $(B)/7_eco.odb
$(B)/7_eco.odb: $(B)/keys/eco | $(B)/7_route.odb
	@echo "make: eco ($(KEY_eco))"
	ECO_PHASE=repair $(OPENROAD) flow/eco.tcl 2>&1 | tee $(B)/logs/7_eco.log | grep --line-buffered -E '^(eco:|Error|\[ERROR)'
	ECO_PHASE=route $(OPENROAD) flow/eco.tcl 2>&1 | tee $(B)/logs/7_eco_route.log | grep --line-buffered -E '^(eco:|Error|\[ERROR)'
	ECO_PHASE=report $(OPENROAD) flow/eco.tcl 2>&1 | tee $(B)/logs/7_eco_report.log | grep --line-buffered -E '^(eco:|Error|\[ERROR)'

# Second round of the timing ECO on the first round's routed result
eco2: $(B)/7_eco2.odb
$(B)/7_eco2.odb: $(B)/keys/eco2 | $(B)/7_eco.odb
	@echo "make: eco2 ($(KEY_eco2))"
	ECO_ROUND=2 ECO_PHASE=repair $(OPENROAD) flow/eco.tcl 2>&1 | tee $(B)/logs/7_eco2.log | grep --line-buffered -E '^(eco:|Error|\[ERROR)'
	ECO_ROUND=2 ECO_PHASE=route $(OPENROAD) flow/eco.tcl 2>&1 | tee $(B)/logs/7_eco2_route.log | grep --line-buffered -E '^(eco:|Error|\[ERROR)'
	ECO_ROUND=2 ECO_PHASE=report $(OPENROAD) flow/eco.tcl 2>&1 | tee $(B)/logs/7_eco2_report.log | grep --line-buffered -E '^(eco:|Error|\[ERROR)'

finish: $(B)/final.gds
$(B)/final.gds: $(B)/keys/finish | $(B)/7_eco2.odb
	@echo "make: finish ($(KEY_finish))"
	THREADS=$(THREADS_finish) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(B)/logs/8_finish.log | grep --line-buffered -E '^(finish:|Error|\[ERROR)'
	$(KLAYOUT) -r flow/gds.py -rd source=$(B)/8_final.def -rd gds=$@ \
	  -rd technology_file=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lefs="$(LEFS)" -rd cells="$(CELL_GDS)" 2>&1 | tee $(B)/logs/8_gds.log | grep --line-buffered -E '^(gds:|ERROR)'

# Early static drop of the grid
drop: $(B)/reports/drop_VSS.csv
$(B)/reports/drop_VSS.csv: $(B)/keys/drop | $(B)/4_pdn.odb
	@echo "make: drop ($(KEY_drop))"
	$(OPENROAD) flow/drop.tcl 2>&1 | tee $(B)/logs/4_drop.log | grep --line-buffered -E '^drop:|Percentage drop|Net  '

# Bump feed points for the drop analysis
# The generated file is committed, so that signoff reads the bumps of the grid that the flow builds.
bumps: $(B)/4_pdn.odb
	$(OPENROAD) scripts/bump_sources.tcl 2>&1 | tee $(B)/logs/4_bumps.log | grep --line-buffered -E '^bump_sources:'

# SRAM pin access and power grid trial
# TRIAL_ORIENT=R90 tries one turned SRAM instead of the planned pair.
TRIAL := $(B)/$(TRIAL_NAME)
trial: $(TRIAL)/5_route.odb
$(TRIAL)/5_route.odb: $(B)/keys/$(TRIAL_NAME)
	@echo "make: trial ($(KEY_$(TRIAL_NAME)))"
	@mkdir -p $(TRIAL)/logs
	BUILD_DIR=$(TRIAL) $(OPENROAD) flow/trial_sram.tcl 2>&1 | tee $(TRIAL)/logs/floorplan.log | grep --line-buffered -E '^(trial:|Error|\[ERROR)'
	BUILD_DIR=$(TRIAL) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(TRIAL)/logs/pdn.log | grep --line-buffered -E '^(pdn:|Error|\[ERROR)'
	BUILD_DIR=$(TRIAL) TRIAL_PHASE=route $(OPENROAD) flow/trial_sram.tcl 2>&1 | tee $(TRIAL)/logs/route.log \
	  | grep --line-buffered -E '^trial:|DRT-0199|macro(GenAp|NoAp|ValidPlanarAp)'

# Hand-off views
LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM)/lef/fakeram_256x64.lef
CELL_GDS := $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
  $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

# The timing models are written one corner to a session, because write_timing_model mixes the corners that
# are loaded, and from the func constraints, which must be written first.
views: $(addprefix $(VIEWS)/forsythia_mfm,.gds .v .spef .lef $(VIEW_MODES:%=_%.sdc) $(VIEW_CORNERS:%=_%.lib) \
  $(VIEW_CORNERS:%=_%_min.lib))

$(VIEWS)/forsythia_mfm.lef: $(B)/keys/views | $(B)/final.gds
	@echo "make: views ($(KEY_views))"
	@mkdir -p $(@D)
	VIEW=lef VIEWS_DIR=$(VIEWS) $(OPENROAD) flow/views.tcl 2>&1 | tee $(B)/logs/9_views_lef.log | grep --line-buffered -E '^(views:|Error|\[ERROR)'

$(VIEWS)/forsythia_mfm.spef: $(B)/keys/views | $(B)/final.gds
	@mkdir -p $(@D)
	VIEW=spef VIEWS_DIR=$(VIEWS) $(OPENROAD) flow/views.tcl 2>&1 | tee $(B)/logs/9_views_spef.log | grep --line-buffered -E '^(views:|Error|\[ERROR)'

$(VIEWS)/forsythia_mfm_%.sdc: $(VIEWS)/forsythia_mfm.spef
	VIEW=sdc VIEW_MODE=$* VIEWS_DIR=$(VIEWS) $(OPENROAD) flow/views.tcl 2>&1 | tee $(B)/logs/9_views_$*.log | grep --line-buffered -E '^(views:|Error|\[ERROR)'

$(VIEWS)/forsythia_mfm_%.lib: $(VIEWS)/forsythia_mfm_func.sdc
	VIEW=lib VIEW_CORNER=$* VIEWS_DIR=$(VIEWS) $(OPENROAD) flow/views.tcl 2>&1 | tee $(B)/logs/9_views_$*.log | grep --line-buffered -E '^(views:|Error|\[ERROR)'

# The min-analysis model of a corner comes from the same session as its max-analysis model.
$(VIEW_CORNERS:%=$(VIEWS)/forsythia_mfm_%_min.lib): $(VIEWS)/forsythia_mfm_%_min.lib: $(VIEWS)/forsythia_mfm_%.lib
	test -s $@

$(VIEWS)/forsythia_mfm.gds $(VIEWS)/forsythia_mfm.v: $(VIEWS)/forsythia_mfm.%: $(B)/keys/views | $(B)/final.gds
	@mkdir -p $(@D)
	cp $(B)/final.$* $@

# Layout pictures
IMAGES := floorplan place cts final
images: $(IMAGES:%=$(B)/images/%.png)
$(B)/images/%.png: $(B)/images/%.def
	$(KLAYOUT) -r flow/layout_image.py -rd layout=$< -rd image=$@ -rd width=1200 -rd height=840 \
	  -rd supply=$(if $(filter place cts,$*),0,1) -rd layer_properties=$(PLATFORM)/KLayout/asap7.lyp \
	  -rd technology_file=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(LEFS)" 2>&1 | grep --line-buffered '^layout_image:'

# A picture names its database without depending on it, so drawing never reruns a stage.
IMAGE_DB_floorplan := $(B)/2_floorplan.odb
IMAGE_DB_place := $(B)/5_place.odb
IMAGE_DB_cts := $(B)/6_cts.odb
IMAGE_DB_final := $(B)/8_final.odb
$(IMAGES:%=$(B)/images/%.def):
	@mkdir -p $(@D)
	test -f $(IMAGE_DB_$(basename $(@F)))
	printf 'read_db %s\nwrite_def %s\nexit\n' $(IMAGE_DB_$(basename $(@F))) $@ | openroad -no_init -no_splash > /dev/null

# Register maps by unit
# Flat synthesis keeps names on registers only, so these show where each unit's registers went.
$(IMAGES:%=$(B)/images/registers_%.png): $(B)/images/registers_%.png:
	@mkdir -p $(@D)
	test -f $(IMAGE_DB_$*)
	MAP_DB=$(IMAGE_DB_$*) MAP_CELLS=$(@:.png=.txt) $(OPENROAD) scripts/module_map.tcl | grep '^module_map:'
	scripts/module_map.py $(@:.png=.txt) $@

# Routing demand from global routing, and the detailed router's violations by pass
# The demand dump is checked against the global router's own final report when its log is there.
$(B)/images/route_demand.png:
	@mkdir -p $(@D)
	test -f $(B)/7_global_route.odb
	DEMAND_DB=$(B)/7_global_route.odb DEMAND_CSV=$(@:.png=.csv) DEMAND_LOG=$(wildcard $(B)/logs/7_global_route.log) \
	  $(OPENROAD) scripts/route_demand.tcl | grep '^route_demand:'
	scripts/route_demand.py $(@:.png=.csv) $@ $(@:.png=.txt) $(wildcard $(B)/logs/7_global_route.log)

$(B)/images/route_violations.png: $(B)/images/route_demand.png
	scripts/route_violations.py $(<:.png=.csv) $@ $(@:.png=.txt) $(wildcard $(B)/reports/7_route_drc.rpt-*.rpt)

# Sign-off
# The project's own checks follow the command, each reporting its own result. They run whatever the
# command's verdict, and the target fails if either part does.
PROJECT_CHECKS := $(MAKE) -k check_floorplan scan_shift xcheck check_targets clock_report check_views crossing_report
signoff: finish views
	status=0; signoff run signoff/forsythia_mfm.toml || status=$$?; \
	$(PROJECT_CHECKS) || status=1; exit $$status

# Own checks
# Each ends on its own PASS or FAIL line. The floorplan check runs inside openroad, so its time limit and
# a crash are reported here.
.PHONY: check_floorplan scan_shift xcheck check_targets clock_report check_views crossing_report
check_floorplan:
	timeout 1800 $(OPENROAD) scripts/check_floorplan.tcl || { status=$$?; case $$status in \
	  1) ;; \
	  124) echo "check_floorplan: FAIL, ran past 1800 s" ;; \
	  *) echo "check_floorplan: FAIL, openroad stopped with status $$status" ;; \
	esac; exit 1; }

scan_shift:
	scripts/scan_shift_sim.sh $(B)/final.v

xcheck:
	scripts/xcheck.sh $(B)/final.v

check_targets:
	scripts/check_targets.sh $(B)/8_final.odb $(B)/final.v build/signoff/forsythia_mfm/parasitics/TT.spef

# Without signoff's parasitics the report estimates them, and says so.
clock_report:
	scripts/clock_report.sh $(B)/8_final.odb $(wildcard build/signoff/forsythia_mfm/parasitics)

check_views:
	scripts/check_views.sh $(VIEWS) $(B)/8_final.odb build/signoff/forsythia_mfm

crossing_report:
	scripts/crossing_report.sh $(VIEWS)

# CI
ci:
	signoff run signoff/forsythia_mfm.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci
	$(MAKE) -C model check
	$(MAKE) latency
	$(MAKE) place
	signoff run signoff/forsythia_mfm.toml --early $(B)/5_place.odb --out build/signoff_early
	$(OPENROAD) scripts/check_floorplan.tcl

# SRAM read to accumulator latency
# The bench also runs with a tighter limit and a wrong stage count, and each of those runs must fail.
.PHONY: latency latency_negative
latency:
	$(MAKE) -C tests/unit/latency

latency_negative:
	$(MAKE) -C tests/unit/latency negative

# C model
model:
	$(MAKE) -C model

cases:
	$(MAKE) -C model cases

clean:
	rm -rf $(B) $(VIEWS)
