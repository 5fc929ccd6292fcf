# ----------------------------------------------------------------------------
# flow.mk
# Synthesis, floorplan and placement targets
# ----------------------------------------------------------------------------

FLOW_HOME      ?= /opt/orfs/flow
FLOW_BUILD     ?= build/flow
OPENROAD       ?= openroad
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
$(eval $(call content_stamp,global,$(FLOW_BUILD)/2_scan.odb flow/scripts/place_global.tcl $(FLOW_SCRIPTS) $(SDC_FILES)))
$(eval $(call content_stamp,stitch,$(FLOW_BUILD)/3_global.odb flow/scripts/scan_stitch.tcl $(FLOW_SCRIPTS) $(SDC_FILES)))
$(eval $(call content_stamp,place,$(FLOW_BUILD)/3_stitch.odb flow/scripts/place_detail.tcl $(FLOW_SCRIPTS) $(SDC_FILES)))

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
	$(ORFS_MAKE) $(CURDIR)/$(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_REPORTS)/synth_stat.txt $(FLOW_BUILD)/1_synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# ----------------------------------------------------------------------------
# Floorplan and scan swap
# ----------------------------------------------------------------------------

.PHONY: floorplan
floorplan: $(FLOW_BUILD)/2_scan.odb

$(FLOW_BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha256
	@mkdir -p $(LOGS)
	$(OPENROAD) -no_init -exit -log $(LOGS)/2_floorplan.log flow/scripts/floorplan.tcl

$(FLOW_BUILD)/2_scan.odb: $(STAMPS)/scan.sha256
	@mkdir -p $(LOGS)
	$(OPENROAD) -no_init -exit -log $(LOGS)/2_scan.log flow/scripts/scan_swap.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

.PHONY: global place
global: $(FLOW_BUILD)/3_stitch.odb
place: $(FLOW_BUILD)/3_place.odb

$(FLOW_BUILD)/3_global.odb: $(STAMPS)/global.sha256
	@mkdir -p $(LOGS)
	$(OPENROAD) -no_init -exit -log $(LOGS)/3_global.log flow/scripts/place_global.tcl

$(FLOW_BUILD)/3_stitch.odb: $(STAMPS)/stitch.sha256
	@mkdir -p $(LOGS)
	$(OPENROAD) -no_init -exit -log $(LOGS)/3_stitch.log flow/scripts/scan_stitch.tcl

$(FLOW_BUILD)/3_place.odb: $(STAMPS)/place.sha256
	@mkdir -p $(LOGS)
	$(OPENROAD) -no_init -exit -log $(LOGS)/3_place.log flow/scripts/place_detail.tcl

# ----------------------------------------------------------------------------
# Placement reports
# ----------------------------------------------------------------------------

# The pictures need the GUI, here on Qt's offscreen platform
.PHONY: place-report
place-report: $(FLOW_BUILD)/3_place.odb
	@mkdir -p $(LOGS)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_settings -gui -exit -log $(LOGS)/3_place_report.log flow/scripts/place_report.tcl
