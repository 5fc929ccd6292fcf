# ----------------------------------------------------------------------------
# flow.mk
# Synthesis, floorplan and placement targets
# ----------------------------------------------------------------------------

FLOW_HOME      ?= /opt/orfs/flow
FLOW_BUILD     ?= build/flow
OPENROAD       ?= openroad

# The routing stages run on jemalloc where it is installed (Debian's
# libjemalloc2). With glibc's allocator the router held 40 GB from its first
# iteration to its last at 10 threads, where it had held 2 GB after pin
# access. On jemalloc the route-fix session also peaked at about 40 GB in its
# first iteration, but came back to about 5 GB for the later ones.
JEMALLOC      ?= $(wildcard /usr/lib/x86_64-linux-gnu/libjemalloc.so.2)
ROUTE_ENV      = $(if $(JEMALLOC),LD_PRELOAD=$(JEMALLOC))
RTL_FILE_LIST  ?= rtl/files.f
RTL_FILE_ROOT  ?= .

export FLOW_HOME FLOW_BUILD
FLOW_SDC      ?= flow/sdc/flow.sdc
export FLOW_SDC
export SYNTH_NETLIST = $(FLOW_BUILD)/1_synth.v

RTL_FILES      = $(addprefix $(RTL_FILE_ROOT)/,$(shell sed -e 's://.*::' -e 's:#.*::' -e '/^[+-]/d' $(RTL_FILE_LIST)))
FLOW_SCRIPTS   = flow/scripts/libraries.tcl flow/scripts/settings.tcl
SDC_FILES      = $(FLOW_SDC) flow/sdc/func.sdc /opt/signoff/sdc.tcl
STAMPS         = $(FLOW_BUILD)/stamps
LOGS           = $(FLOW_BUILD)/logs

# Each stage's wall time and peak resident memory (the largest process that
# it ran) go to logs/stage_times.txt, one line a run of the stage:
# name, seconds, kilobytes, exit status
TIME          ?= /usr/bin/time
timed = $(TIME) -a -o $(LOGS)/stage_times.txt -f '$(1) %e s %M kB exit %x'

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, never for a date
# alone. Each stamp holds its inputs' hashes and is rewritten only when they
# differ, so its date moves only with the content.
define content_stamp
$(STAMPS)/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call content_stamp,synth,$(RTL_FILE_LIST) $(RTL_FILES) flow/config.mk))
$(eval $(call content_stamp,floorplan,$(SYNTH_NETLIST) flow/scripts/floorplan.tcl $(FLOW_SCRIPTS) $(SDC_FILES)))
$(eval $(call content_stamp,scan,$(FLOW_BUILD)/2_floorplan.odb flow/scripts/scan_swap.tcl $(FLOW_SCRIPTS)))
$(eval $(call content_stamp,global,$(FLOW_BUILD)/2_scan.odb flow/scripts/place_global.tcl flow/scripts/zones.tcl $(FLOW_SCRIPTS) $(SDC_FILES)))
$(eval $(call content_stamp,stitch,$(FLOW_BUILD)/3_global.odb flow/scripts/scan_stitch.tcl $(FLOW_SCRIPTS) $(SDC_FILES)))
$(eval $(call content_stamp,place,$(FLOW_BUILD)/3_stitch.odb flow/scripts/place_detail.tcl $(FLOW_SCRIPTS) $(SDC_FILES)))
$(eval $(call content_stamp,tree,$(FLOW_BUILD)/3_place.odb flow/scripts/cts.tcl $(FLOW_SCRIPTS) $(SDC_FILES)))
$(eval $(call content_stamp,cts,$(FLOW_BUILD)/4_tree.odb flow/scripts/cts_repair.tcl $(FLOW_SCRIPTS) $(SDC_FILES)))
$(eval $(call content_stamp,groute,$(FLOW_BUILD)/4_cts.odb flow/scripts/route_global.tcl $(FLOW_SCRIPTS) $(SDC_FILES)))
$(eval $(call content_stamp,route,$(FLOW_BUILD)/5_global.odb flow/scripts/route_detail.tcl $(FLOW_SCRIPTS)))
$(eval $(call content_stamp,routefix,$(FLOW_BUILD)/5_route.odb flow/scripts/route_fix.tcl $(FLOW_SCRIPTS)))
ECO_SCRIPTS    = flow/scripts/eco.tcl flow/scripts/eco_apply.tcl flow/scripts/eco_fix.tcl
$(eval $(call content_stamp,eco,$(FLOW_BUILD)/5_route.odb $(ECO_SCRIPTS) $(FLOW_SCRIPTS) $(SDC_FILES)))
$(eval $(call content_stamp,eco2,$(FLOW_BUILD)/6_eco1.odb $(ECO_SCRIPTS) $(FLOW_SCRIPTS) $(SDC_FILES)))
$(eval $(call content_stamp,eco3,$(FLOW_BUILD)/6_eco2.odb flow/scripts/eco_skew.tcl flow/scripts/slew_split.tcl $(ECO_SCRIPTS) $(FLOW_SCRIPTS) $(SDC_FILES)))
SLEW_SCRIPTS   = flow/scripts/slew_passes.sh flow/scripts/eco_slew.tcl flow/scripts/slew_split.tcl
$(eval $(call content_stamp,slew,$(FLOW_BUILD)/6_eco3.odb $(FLOW_BUILD)/6_eco2.odb $(SLEW_SCRIPTS) $(ECO_SCRIPTS) $(FLOW_SCRIPTS) $(SDC_FILES)))
$(eval $(call content_stamp,gds,$(FLOW_BUILD)/final.def))

.PHONY: FORCE
FORCE:

# A stage that stops part way leaves no output behind
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

ORFS_WORK    = $(FLOW_BUILD)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/pewaukee_rtwt/base
ORFS_REPORTS = $(ORFS_WORK)/reports/asap7/pewaukee_rtwt/base

# The platform overwrites DONT_USE_CELLS in its own config, so the list goes
# on the command line. DFFHQx4 has no scan twin.
ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(CURDIR)/$(ORFS_WORK) \
    RTL_FILE_LIST=$(abspath $(RTL_FILE_LIST)) \
    RTL_FILE_ROOT=$(abspath $(RTL_FILE_ROOT)) \
    'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'

.PHONY: synth
synth: $(FLOW_BUILD)/1_synth.v

$(FLOW_BUILD)/1_synth.v: $(STAMPS)/synth.sha256
	$(ORFS_MAKE) clean_synth
	@mkdir -p $(LOGS)
	$(call timed,1_synth) $(ORFS_MAKE) $(CURDIR)/$(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_REPORTS)/synth_stat.txt $(FLOW_BUILD)/1_synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# ----------------------------------------------------------------------------
# Floorplan and scan swap
# ----------------------------------------------------------------------------

.PHONY: floorplan
floorplan: $(FLOW_BUILD)/2_scan.odb

$(FLOW_BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha256
	@mkdir -p $(LOGS)
	$(call timed,2_floorplan) $(OPENROAD) -no_init -exit -log $(LOGS)/2_floorplan.log flow/scripts/floorplan.tcl

$(FLOW_BUILD)/2_scan.odb: $(STAMPS)/scan.sha256
	@mkdir -p $(LOGS)
	$(call timed,2_scan) $(OPENROAD) -no_init -exit -log $(LOGS)/2_scan.log flow/scripts/scan_swap.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

.PHONY: global place
global: $(FLOW_BUILD)/3_stitch.odb
place: $(FLOW_BUILD)/3_place.odb

$(FLOW_BUILD)/3_global.odb: $(STAMPS)/global.sha256
	@mkdir -p $(LOGS)
	$(call timed,3_global) $(OPENROAD) -no_init -exit -log $(LOGS)/3_global.log flow/scripts/place_global.tcl

$(FLOW_BUILD)/3_stitch.odb: $(STAMPS)/stitch.sha256
	@mkdir -p $(LOGS)
	$(call timed,3_stitch) $(OPENROAD) -no_init -exit -log $(LOGS)/3_stitch.log flow/scripts/scan_stitch.tcl

$(FLOW_BUILD)/3_place.odb: $(STAMPS)/place.sha256
	@mkdir -p $(LOGS)
	$(call timed,3_place) $(OPENROAD) -no_init -exit -log $(LOGS)/3_place.log flow/scripts/place_detail.tcl

# ----------------------------------------------------------------------------
# Placement reports
# ----------------------------------------------------------------------------

# The pictures need the GUI, here on Qt's offscreen platform
.PHONY: place-report
place-report: $(FLOW_BUILD)/3_place.odb
	@mkdir -p $(LOGS)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_settings -gui -exit -log $(LOGS)/3_place_report.log flow/scripts/place_report.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

.PHONY: cts
cts: $(FLOW_BUILD)/4_cts.odb

$(FLOW_BUILD)/4_tree.odb: $(STAMPS)/tree.sha256
	@mkdir -p $(LOGS)
	$(call timed,4_tree) $(OPENROAD) -no_init -exit -log $(LOGS)/4_tree.log flow/scripts/cts.tcl

$(FLOW_BUILD)/4_cts.odb: $(STAMPS)/cts.sha256
	@mkdir -p $(LOGS)
	$(call timed,4_cts) $(OPENROAD) -no_init -exit -log $(LOGS)/4_cts.log flow/scripts/cts_repair.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

.PHONY: groute route eco
groute: $(FLOW_BUILD)/5_global.odb
route: $(FLOW_BUILD)/5_route.odb
eco: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/6_eco_final.spef

$(FLOW_BUILD)/5_global.odb: $(STAMPS)/groute.sha256
	@mkdir -p $(LOGS)
	$(call timed,5_global) $(OPENROAD) -no_init -exit -log $(LOGS)/5_global.log flow/scripts/route_global.tcl

$(FLOW_BUILD)/5_route.odb: $(STAMPS)/route.sha256
	@mkdir -p $(LOGS)
	$(ROUTE_ENV) $(call timed,5_route) $(OPENROAD) -no_init -exit -log $(LOGS)/5_route.log flow/scripts/route_detail.tcl

# Violations that the router leaves are routed again with their neighbours'
# nets, on the routed and filled database. Only the ECO=0 path below takes
# this stage: with the ECO, its reroute routes the route's violations again
# with its own edits, in one full-die pass of the router instead of two.
$(FLOW_BUILD)/5_route_fixed.odb: $(STAMPS)/routefix.sha256
	@mkdir -p $(LOGS)
	$(ROUTE_ENV) $(call timed,5_route_fix) $(OPENROAD) -no_init -exit -log $(LOGS)/5_route_fix.log flow/scripts/route_fix.tcl

# The last timing misses are repaired on the routed database by threshold
# voltage swaps, which need no new wires. eco.tcl finds them and eco_apply.tcl
# writes a database, DEF and netlist from the routed one, with its physical
# edits and the route's violations rerouted; eco_fix.tcl then rips up and
# reroutes whatever violations that reroute left, in place. That reroute
# gives other wires to nets that eco.tcl had judged (run30: the fix stage
# routed 16,473 nets again after 659 violations, and setup fell to
# -27.34 ps with 23 slew pins over the limit), so the same three scripts run
# a second round on the first round's database, whose edits are judged on
# its own extraction. A third round on the second's database (eco_skew.tcl,
# then the same apply and fix scripts) splits the nets whose wires leave
# loads over the slew limit and delays the clocks of the registers that end
# the last setup misses. Since each round's reroute can leave loads of the
# nets that it touched over the slew limit, slew passes on the third round's
# output (slew_passes.sh, eco_slew.tcl) judge slew on the last routing's own
# extraction and split and route again until none is within 10 ps of the
# limit; they write the final database, or stop the flow while a pin is over
# the limit. The third round's edits are judged by estimate before they are
# routed, so the first pass also compares the third round's output with its
# input (the round's own report of the second round's extraction), and
# starts again from the second round's database when setup, or hold below
# zero, is worse. ECO=0 takes the routed database as it is.
ECO_ROUND1 = ECO_INPUT=5_route.odb ECO_PREFIX=6_eco ECO_OUTPUT=6_eco1 \
    ECO_VIOLATIONS=reports/5_route_drc.rpt ECO_GUIDE=5_route.guide
ECO_ROUND2 = ECO_INPUT=6_eco1.odb ECO_PREFIX=6_eco2 ECO_OUTPUT=6_eco2 \
    ECO_VIOLATIONS=reports/6_eco_fix_drc.rpt ECO_GUIDE=6_eco_fix.guide
ECO_ROUND3 = ECO_INPUT=6_eco2.odb ECO_PREFIX=6_eco3 ECO_OUTPUT=6_eco3 \
    ECO_VIOLATIONS=reports/6_eco2_fix_drc.rpt ECO_GUIDE=6_eco2_fix.guide

ECO ?= 1
ifeq ($(ECO),1)
$(FLOW_BUILD)/6_eco1.odb: $(STAMPS)/eco.sha256
	@mkdir -p $(LOGS)
	$(ECO_ROUND1) $(call timed,6_eco) $(OPENROAD) -no_init -exit -log $(LOGS)/6_eco.log flow/scripts/eco.tcl
	$(ECO_ROUND1) $(ROUTE_ENV) $(call timed,6_eco_apply) $(OPENROAD) -no_init -exit -log $(LOGS)/6_eco_apply.log flow/scripts/eco_apply.tcl
	$(ECO_ROUND1) $(ROUTE_ENV) $(call timed,6_eco_fix) $(OPENROAD) -no_init -exit -log $(LOGS)/6_eco_fix.log flow/scripts/eco_fix.tcl

$(FLOW_BUILD)/6_eco2.odb: $(STAMPS)/eco2.sha256
	@mkdir -p $(LOGS)
	$(ECO_ROUND2) $(call timed,6_eco2) $(OPENROAD) -no_init -exit -log $(LOGS)/6_eco2.log flow/scripts/eco.tcl
	$(ECO_ROUND2) $(ROUTE_ENV) $(call timed,6_eco2_apply) $(OPENROAD) -no_init -exit -log $(LOGS)/6_eco2_apply.log flow/scripts/eco_apply.tcl
	$(ECO_ROUND2) $(ROUTE_ENV) $(call timed,6_eco2_fix) $(OPENROAD) -no_init -exit -log $(LOGS)/6_eco2_fix.log flow/scripts/eco_fix.tcl

$(FLOW_BUILD)/6_eco3.odb: $(STAMPS)/eco3.sha256
	@mkdir -p $(LOGS)
	$(ECO_ROUND3) $(call timed,6_eco3) $(OPENROAD) -no_init -exit -log $(LOGS)/6_eco3.log flow/scripts/eco_skew.tcl
	$(ECO_ROUND3) $(ROUTE_ENV) $(call timed,6_eco3_apply) $(OPENROAD) -no_init -exit -log $(LOGS)/6_eco3_apply.log flow/scripts/eco_apply.tcl
	$(ECO_ROUND3) $(ROUTE_ENV) $(call timed,6_eco3_fix) $(OPENROAD) -no_init -exit -log $(LOGS)/6_eco3_fix.log flow/scripts/eco_fix.tcl

$(FLOW_BUILD)/final.odb: $(STAMPS)/slew.sha256
	@mkdir -p $(LOGS)
	OPENROAD=$(OPENROAD) ROUTE_ENV='$(ROUTE_ENV)' flow/scripts/slew_passes.sh \
	    6_eco3 reports/6_eco3_fix_drc.rpt 6_eco3_fix.guide \
	    reports/6_eco3_before.rpt 6_eco2 reports/6_eco2_fix_drc.rpt 6_eco2_fix.guide
else
$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/5_route_fixed.odb flow/scripts/final.tcl
	@mkdir -p $(LOGS)
	$(call timed,6_final) $(OPENROAD) -no_init -exit -log $(LOGS)/6_final.log flow/scripts/final.tcl
endif

$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v: $(FLOW_BUILD)/final.odb

# The final extraction and timing reports run in a session of their own, so
# that a failure there leaves the final database in place (run19)
$(FLOW_BUILD)/6_eco_final.spef: $(FLOW_BUILD)/final.odb flow/scripts/eco_final.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
	@mkdir -p $(LOGS)
	$(call timed,6_eco_final) $(OPENROAD) -no_init -exit -log $(LOGS)/6_eco_final.log flow/scripts/eco_final.tcl

.PHONY: route-report
route-report: $(FLOW_BUILD)/final.odb
	@mkdir -p $(LOGS)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_settings -gui -exit -log $(LOGS)/6_route_report.log flow/scripts/route_report.tcl
	scripts/legend.sh $(FLOW_BUILD)/reports/6_zones.png $(FLOW_BUILD)/reports/6_zones_legend.png \
	    '#00ff00|lnk6 zone' '#ffff00|lnk5 zone' '#00ffff|lnk2 zone' '#ff00ff|u_retry_mgr' \
	    '#ff0000|u_ba_recon' '#008000|u_sched_engine, three links' '#800080|u_quiet_arm, three links' \
	    '#0000ff|u_desc_ingress, outlined' '#a0a0a0|other cells' '#000000|SRAMs, tinted by their unit'
	scripts/legend.sh $(FLOW_BUILD)/reports/6_clock.png $(FLOW_BUILD)/reports/6_clock_legend.png \
	    '#00ff00|clock nets below the trunk (clk*, clknet*)' '#ff00ff|planned trunk nets (clock_*)' \
	    '#ff0000|regional gates (u_clk_rst.u_gate_*)' '#a0a0a0|cells'

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
CELL_LEFS    = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEFS    = $(foreach m,fakeram7_128x64 fakeram7_64x256 fakeram_256x64 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(m).lef)
CELL_GDS     = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE  ?= python3

.PHONY: gds
gds: $(FLOW_BUILD)/final.gds

# The layer file names its LEFs relative to the DEF's folder. The fakeram
# macros have no layout, so they stay empty in the GDS.
$(FLOW_BUILD)/final.gds: $(STAMPS)/gds.sha256
	@mkdir -p $(LOGS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(FLOW_BUILD)/klayout.lyt \
	    --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(SRAM_LEFS) \
	    --reference-dir $(FLOW_BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' $(call timed,6_gds) klayout -zz -rd design_name=pewaukee_rtwt \
	    -rd in_def=$(FLOW_BUILD)/final.def \
	    -rd in_files="$(CELL_GDS)" \
	    -rd seal_file="" \
	    -rd out_file=$@ \
	    -rd tech_file=$(FLOW_BUILD)/klayout.lyt \
	    -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/6_gds.log 2>&1 || { tail -20 $(LOGS)/6_gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Each corner's timing views are written in a session of its own, which also
# extracts its SPEF and, at the slow corner, writes the abstract and netlist.
# A second session reads them back at a top with one instance and compares
# every port's slack with the block's.
VIEWS = $(FLOW_BUILD)/views

.PHONY: views
views: $(VIEWS)/pewaukee_rtwt.gds $(VIEWS)/pewaukee_rtwt_fast.lib $(VIEWS)/pewaukee_rtwt_func.sdc $(VIEWS)/pewaukee_rtwt_shift.sdc

$(VIEWS)/pewaukee_rtwt.gds: $(FLOW_BUILD)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

VIEW_SCRIPTS = flow/scripts/views.tcl flow/scripts/views_lib_check.tcl flow/sdc/func.sdc

$(VIEWS)/pewaukee_rtwt_slow.lib: $(FLOW_BUILD)/final.odb $(VIEW_SCRIPTS)
	@mkdir -p $(LOGS) $(VIEWS)
	FLOW_CORNER=slow VIEW_CORNER=slow $(call timed,6_views_slow) $(OPENROAD) -no_init -exit -log $(LOGS)/6_views_slow.log flow/scripts/views.tcl
	VIEW_CORNER=slow $(call timed,6_views_slow_check) $(OPENROAD) -no_init -exit -log $(LOGS)/6_views_slow_check.log flow/scripts/views_lib_check.tcl

$(VIEWS)/pewaukee_rtwt_fast.lib: $(VIEWS)/pewaukee_rtwt_slow.lib
	FLOW_CORNER=fast VIEW_CORNER=fast $(call timed,6_views_fast) $(OPENROAD) -no_init -exit -log $(LOGS)/6_views_fast.log flow/scripts/views.tcl
	VIEW_CORNER=fast $(call timed,6_views_fast_check) $(OPENROAD) -no_init -exit -log $(LOGS)/6_views_fast_check.log flow/scripts/views_lib_check.tcl

# Each mode's SDC is written by OpenSTA from the mode's own SDC on the final
# database with both corners' SPEFs, so that it needs neither sdc.tcl nor the
# flow's procedures. A fresh session then reads it alone on the delivered
# netlist, and the target fails on any warning or on an endpoint whose slack
# differs from the source SDC's.
VIEW_SDC_SCRIPTS = flow/scripts/views_sdc.tcl flow/scripts/views_sdc_check.tcl /opt/signoff/sdc.tcl

$(VIEWS)/pewaukee_rtwt_func.sdc: $(VIEWS)/pewaukee_rtwt_fast.lib flow/sdc/func.sdc $(VIEW_SDC_SCRIPTS)
	VIEW_MODE=func $(call timed,6_views_func_sdc) $(OPENROAD) -no_init -exit -log $(LOGS)/6_views_func_sdc.log flow/scripts/views_sdc.tcl
	VIEW_MODE=func $(call timed,6_views_func_check) $(OPENROAD) -no_init -exit -log $(LOGS)/6_views_func_check.log flow/scripts/views_sdc_check.tcl

$(VIEWS)/pewaukee_rtwt_shift.sdc: $(VIEWS)/pewaukee_rtwt_func.sdc flow/sdc/shift.sdc $(VIEW_SDC_SCRIPTS)
	VIEW_MODE=shift $(call timed,6_views_shift_sdc) $(OPENROAD) -no_init -exit -log $(LOGS)/6_views_shift_sdc.log flow/scripts/views_sdc.tcl
	VIEW_MODE=shift $(call timed,6_views_shift_check) $(OPENROAD) -no_init -exit -log $(LOGS)/6_views_shift_check.log flow/scripts/views_sdc_check.tcl

# The views that a top-level owner reads are committed under views/, and
# signoff run compares them with the ones just built. GDS, SPEF and netlist
# stay in the build folder.
COMMITTED_VIEWS = pewaukee_rtwt.lef \
    pewaukee_rtwt_slow.lib pewaukee_rtwt_slow_min.lib \
    pewaukee_rtwt_fast.lib pewaukee_rtwt_fast_min.lib \
    pewaukee_rtwt_func.sdc pewaukee_rtwt_shift.sdc

.PHONY: views-commit
views-commit: views
	mkdir -p views
	cp $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) views/
