SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# The machine's kit and flow folders, unless the environment names others
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

DESIGN := puffin_tof
BUILD := build/$(DESIGN)
IHP := build/$(DESIGN)_ihp
VIEWS := build/views
STAMPS := build/stamps

OPENROAD := openroad -threads 4 -exit -no_init
YOSYS := TMPDIR=/tmp yosys
SIGNOFF := signoff run -j 4
# The full run of the routed block: its DRC and extraction take most of an hour
SIGNOFF_FULL := signoff run -j 12
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SKY130_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
IHP_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
IHP_LIBS := $(IHP_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(IHP_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

rtl_of = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
RTL := $(call rtl_of,designs/$(DESIGN).json)
IHP_RTL := $(call rtl_of,designs/$(DESIGN)_ihp.json)
COMMON := flow/common.tcl constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_flow.sdc $(VIEWS)/$(SRAM).lef $(VIEWS)/$(SRAM).lib

.PHONY: all sram-views views synth floorplan pdn place scan groute cts global-route route eco antenna finish final-views gds ihp-synth ihp-sta power-sources early early-sky130 early-ihp bench \
	coverage mutants check-floorplan check-scan scan-flush scan-flush-final xcheck stream-match check-clocks utilization \
	sky130-signoff ihp-signoff signoff ci clean

all: gds final-views ihp-sta

# CONTENT STAMPS
# A stamp holds the md5 of each input and the command of its stage, and is
# replaced only when that changes, so a stage is redone for new content and
# never for a new date alone.
# The scratch file carries the shell's process number, since make signoff runs several
# makes side by side that check the same stamps.
define stamp
	@mkdir -p $(STAMPS)
	@{ md5sum $(1); echo '$(2)'; } > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

.PHONY: FORCE
FORCE:

# RUN-TIME VIEWS
sram-views: $(VIEWS)/$(SRAM).lib

$(STAMPS)/views.md5: FORCE
	$(call stamp,flow/views.tcl $(SRAM_KIT)/lef/$(SRAM).lef $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib,tclsh flow/views.tcl)

$(VIEWS)/$(SRAM).lib $(VIEWS)/$(SRAM).lef $(VIEWS)/$(SRAM)_met4_edges.txt $(VIEWS)/$(SRAM)_routed.lef &: $(STAMPS)/views.md5
	tclsh flow/views.tcl

# SYNTHESIS
synth: $(BUILD)/1_synth.v

$(STAMPS)/synth.md5: FORCE $(VIEWS)/$(SRAM).lib
	$(call stamp,flow/synth.tcl designs/$(DESIGN).json $(RTL) $(VIEWS)/$(SRAM).lib $(SKY130_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib,$(YOSYS) -c flow/synth.tcl)

$(BUILD)/1_synth.v: $(STAMPS)/synth.md5
	@mkdir -p $(BUILD)/logs
	$(YOSYS) -c flow/synth.tcl > $(BUILD)/logs/1_synth.log 2>&1 || { tail -20 $(BUILD)/logs/1_synth.log; exit 1; }
	@grep -A1 "cells$$" $(BUILD)/reports/synth_stat.txt | grep "cells$$"

# OPENROAD STAGES
# Each stage reads the database of the one before and writes its own, from the
# repository root, with its log in the stage folder.
# The thread count is pinned (4, or 12 for detailed routing), since a run repeats
# exactly only at a fixed count.
define stage
$(STAMPS)/$(1).md5: FORCE $(2)
	$$(call stamp,flow/$(1).tcl $(2) $(COMMON) $(3),openroad -threads $(or $(5),4) -exit -no_init flow/$(1).tcl)

$(BUILD)/$(4): $(STAMPS)/$(1).md5
	@mkdir -p $(BUILD)/logs
	openroad -threads $(or $(5),4) -exit -no_init flow/$(1).tcl > $(BUILD)/logs/$(basename $(4)).log 2>&1 || { tail -20 $(BUILD)/logs/$(basename $(4)).log; exit 1; }
endef

# SRAM pin access repair of a routed database, in a Python session (flow/macro_pin_access.py)
define pin_access
$(STAMPS)/$(1)_pin_access.md5: FORCE $(BUILD)/6_$(1)_raw.odb
	$$(call stamp,flow/macro_pin_access.py flow/macro_edge_check.tcl $(BUILD)/6_$(1)_raw.odb,openroad -threads 4 -python -exit flow/macro_pin_access.py)

$(BUILD)/6_$(1).odb: $(STAMPS)/$(1)_pin_access.md5
	rm -f $(BUILD)/reports/$(1)_pin_access.rpt
	DB_IN=$(BUILD)/6_$(1)_raw.odb DB_OUT=$(BUILD)/6_$(1).odb REPORT=$(BUILD)/reports/$(1)_pin_access.rpt \
	  openroad -threads 4 -python -exit flow/macro_pin_access.py > $(BUILD)/logs/$(1)_pin_access.log 2>&1 || { tail -20 $(BUILD)/logs/$(1)_pin_access.log; exit 1; }
	@cat $(BUILD)/reports/$(1)_pin_access.rpt
endef

$(eval $(call stage,floorplan,$(BUILD)/1_synth.v,,2_floorplan.odb))
$(eval $(call stage,pdn,$(BUILD)/2_floorplan.odb,,3_pdn.odb))
$(eval $(call stage,place,$(BUILD)/3_pdn.odb,,4_place.odb))
$(eval $(call stage,scan,$(BUILD)/4_place.odb,constraints/$(DESIGN)_shift.sdc,4_scan.odb))
$(eval $(call stage,groute,$(BUILD)/4_place.odb,scripts/layout_picture.py,5_groute.odb))
$(eval $(call stage,cts,$(BUILD)/4_scan.odb,flow/reports.tcl constraints/$(DESIGN)_shift.sdc,5_cts.odb))
$(eval $(call stage,global_route,$(BUILD)/5_cts.odb,flow/reports.tcl flow/grt_procs.tcl,5_1_global_route.odb))
$(eval $(call stage,global_route_repair,$(BUILD)/5_1_global_route.odb,flow/reports.tcl flow/grt_procs.tcl flow/drive_sizing.tcl,5_global_route.odb))
$(eval $(call stage,route,$(BUILD)/5_global_route.odb,flow/macro_tracks.tcl $(VIEWS)/$(SRAM)_met4_edges.txt,6_route_raw.odb,12))
$(eval $(call pin_access,route))
$(eval $(call stage,eco,$(BUILD)/6_route.odb $(BUILD)/6_route_ss.spef $(BUILD)/6_route_ff.spef,flow/reports.tcl flow/macro_tracks.tcl $(VIEWS)/$(SRAM)_met4_edges.txt flow/drive_sizing.tcl flow/port_clocks.tcl flow/eco_extract.tcl constraints/$(DESIGN)_shift.sdc,6_eco_raw.odb,12))
$(eval $(call pin_access,eco))
$(eval $(call stage,antenna,$(BUILD)/6_eco.odb,flow/drive_sizing.tcl flow/macro_tracks.tcl $(VIEWS)/$(SRAM)_met4_edges.txt,6_antenna_raw.odb,12))
$(eval $(call pin_access,antenna))
$(eval $(call stage,finish,$(BUILD)/6_antenna.odb,,6_final.odb))

# Extraction, timing and, for the final layout, the timing views and hand-off SDC, one
# corner to a session
define views
$(STAMPS)/views_$(1)_$(2).md5: FORCE $(BUILD)/6_$(1).odb
	$$(call stamp,flow/timing_views.tcl flow/reports.tcl $(BUILD)/6_$(1).odb $(COMMON) constraints/$(DESIGN)_shift.sdc,STAGE=$(1) CORNER=$(2) openroad -threads 4 flow/timing_views.tcl)

$(BUILD)/6_$(1)_$(2).spef: $(STAMPS)/views_$(1)_$(2).md5
	STAGE=$(1) CORNER=$(2) openroad -threads 4 -exit -no_init flow/timing_views.tcl > $(BUILD)/logs/views_$(1)_$(2).log 2>&1 || { tail -20 $(BUILD)/logs/views_$(1)_$(2).log; exit 1; }
endef
$(foreach corner,ss ff,$(eval $(call views,route,$(corner))))
$(foreach corner,ss ff tt,$(eval $(call views,final,$(corner))))

$(STAMPS)/gds.md5: FORCE $(BUILD)/6_final.odb
	$(call stamp,flow/gds.py flow/picture.py $(BUILD)/6_final.odb,klayout -zz -r flow/gds.py)

$(BUILD)/6_final.gds: $(STAMPS)/gds.md5
	klayout -zz -r flow/gds.py > $(BUILD)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/logs/gds.log; exit 1; }
	klayout -zz -r flow/picture.py -rd output_png=$(BUILD)/reports/final.png >> $(BUILD)/logs/gds.log 2>&1

floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
scan: $(BUILD)/4_scan.odb
groute: $(BUILD)/5_groute.odb
cts: $(BUILD)/5_cts.odb
global-route: $(BUILD)/5_global_route.odb
route: $(BUILD)/6_route.odb
eco: $(BUILD)/6_eco.odb
antenna: $(BUILD)/6_antenna.odb
finish: $(BUILD)/6_final.odb
final-views: $(BUILD)/6_final_ss.spef $(BUILD)/6_final_ff.spef $(BUILD)/6_final_tt.spef
gds: $(BUILD)/6_final.gds

# HAND-OFF VIEWS
# The abstract, both netlists, the timing models and the hand-off SDC of the final layout,
# each read back with the chip team's tools
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_COMMON := flow/handoff_ports.tcl constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc $(VIEWS)/$(SRAM).lib

views: $(BUILD)/reports/read_back.txt

$(STAMPS)/handoff_abstract.md5: FORCE $(BUILD)/6_final.odb
	$(call stamp,flow/handoff_abstract.tcl $(BUILD)/6_final.odb,$(OPENROAD) flow/handoff_abstract.tcl)

$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN)_pg.v &: $(STAMPS)/handoff_abstract.md5
	@mkdir -p $(BUILD)/logs
	$(OPENROAD) flow/handoff_abstract.tcl > $(BUILD)/logs/handoff_abstract.log 2>&1 || { tail -20 $(BUILD)/logs/handoff_abstract.log; exit 1; }

define handoff
$(STAMPS)/handoff_$(1).md5: FORCE $(BUILD)/6_final.odb $(BUILD)/6_final_$(1).spef
	$$(call stamp,flow/handoff_timing.tcl $(BUILD)/6_final.odb $(BUILD)/6_final_$(1).spef $(HANDOFF_COMMON),CORNER=$(1) $(OPENROAD) flow/handoff_timing.tcl)

$(foreach mode,func shift,$(HANDOFF)/$(DESIGN)_$(mode)_$(1).lib $(HANDOFF)/$(DESIGN)_$(mode)_$(1).sdc $(BUILD)/reports/handoff_ports_$(mode)_$(1).txt) &: $(STAMPS)/handoff_$(1).md5
	@mkdir -p $(BUILD)/logs
	CORNER=$(1) $(OPENROAD) flow/handoff_timing.tcl > $(BUILD)/logs/handoff_timing_$(1).log 2>&1 || { tail -20 $(BUILD)/logs/handoff_timing_$(1).log; exit 1; }
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff,$(corner))))

HANDOFF_VIEWS := $(BUILD)/6_final.gds $(BUILD)/6_final.odb $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN)_pg.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/6_final_$(corner).spef \
	  $(foreach mode,func shift,$(HANDOFF)/$(DESIGN)_$(mode)_$(corner).lib $(HANDOFF)/$(DESIGN)_$(mode)_$(corner).sdc))

# Every read-back runs, and any failure fails the target
$(BUILD)/reports/read_back.txt: $(HANDOFF_VIEWS) scripts/read_back_views.sh scripts/read_back_views.tcl
	scripts/read_back_views.sh all 2>&1 | tee $@.new
	mv $@.new $@

# IHP REFERENCE
# Yosys maps the netlist, then the resizer replaces ABC's buffers by trees sized
# for the loads, since the reference is never placed.
ihp-synth: $(IHP)/1_synth.v

$(STAMPS)/ihp-synth.md5: FORCE
	$(call stamp,flow/ihp/synth.tcl designs/$(DESIGN)_ihp.json $(IHP_RTL) $(IHP_LIBS),$(YOSYS) -c flow/ihp/synth.tcl)

$(IHP)/1_yosys.v: $(STAMPS)/ihp-synth.md5
	@mkdir -p $(IHP)/logs
	$(YOSYS) -c flow/ihp/synth.tcl > $(IHP)/logs/1_yosys.log 2>&1 || { tail -20 $(IHP)/logs/1_yosys.log; exit 1; }
	@grep -A1 "cells$$" $(IHP)/reports/synth_stat.txt | grep "cells$$"

$(STAMPS)/ihp-repair.md5: FORCE $(IHP)/1_yosys.v
	$(call stamp,flow/ihp/repair.tcl $(IHP)/1_yosys.v constraints/$(DESIGN)_ihp_func.sdc,$(OPENROAD) flow/ihp/repair.tcl)

$(IHP)/1_synth.v: $(STAMPS)/ihp-repair.md5
	$(OPENROAD) flow/ihp/repair.tcl > $(IHP)/logs/1_repair.log 2>&1 || { tail -20 $(IHP)/logs/1_repair.log; exit 1; }
	@cat $(IHP)/reports/repair_stat.txt

ihp-sta: $(IHP)/reports/sta.txt

$(STAMPS)/ihp-sta.md5: FORCE $(IHP)/1_synth.v
	$(call stamp,flow/ihp/sta.tcl $(IHP)/1_synth.v constraints/$(DESIGN)_ihp_func.sdc $(IHP_LIBS),sta -no_init -exit flow/ihp/sta.tcl)

$(IHP)/reports/sta.txt: $(STAMPS)/ihp-sta.md5
	@mkdir -p $(IHP)/logs $(IHP)/reports
	sta -no_init -exit flow/ihp/sta.tcl 2>&1 | tee $(IHP)/logs/sta.log | grep "^setup\|^unconstrained\|^IHP STA"
	@grep -q "^IHP STA PASS" $(IHP)/logs/sta.log
	cp $(IHP)/logs/sta.log $@

# SIGN-OFF
# The feed points of signoff/$(DESIGN).toml come from the power grid
power-sources: $(BUILD)/3_pdn.odb
	$(OPENROAD) flow/power_sources.tcl > $(BUILD)/logs/power_sources.log 2>&1 || { tail -20 $(BUILD)/logs/power_sources.log; exit 1; }
	@cat $(BUILD)/reports/power_sources.toml

# Two targets, so that the reference's check runs while the block is placed
early: early-sky130 early-ihp

early-sky130: $(BUILD)/4_scan.odb
	$(SIGNOFF) signoff/$(DESIGN).toml --early $(BUILD)/4_scan.odb

early-ihp: $(IHP)/1_synth.v
	$(SIGNOFF) signoff/$(DESIGN)_ihp.toml --early $(IHP)/1_synth.v

bench:
	$(SIGNOFF) signoff/$(DESIGN).toml --only lock,design,bench --out build/signoff/$(DESIGN).bench

coverage:
	$(SIGNOFF) signoff/$(DESIGN).toml --only coverage --out build/signoff/$(DESIGN).coverage

mutants:
	signoff run -j 6 signoff/$(DESIGN).toml --only mutants --out build/signoff/$(DESIGN).mutants

# OWN CHECKS
check-floorplan: $(BUILD)/4_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/reports/check_floorplan.txt
	@! grep -q "^FAIL" $(BUILD)/reports/check_floorplan.txt

check-scan: $(BUILD)/4_scan.odb
	$(OPENROAD) scripts/check_scan.tcl 2>&1 | tee $(BUILD)/reports/check_scan.txt
	@! grep -q "^FAIL" $(BUILD)/reports/check_scan.txt

scan-flush: $(BUILD)/4_scan.odb
	scripts/scan_flush.sh

xcheck:
	scripts/xcheck.sh

stream-match: $(IHP)/1_synth.v $(BUILD)/6_final.odb
	scripts/stream_match.sh $(BUILD)/6_final.v

# The scan flush on the final netlist, with its tree, repair and diode cells
scan-flush-final: $(BUILD)/6_final.odb
	scripts/scan_flush.sh $(BUILD)/6_final.v

check-clocks: final-views
	@failed=0; for corner in ss ff tt; do \
	  CORNER=$$corner openroad -threads 4 -exit -no_init scripts/check_clocks.tcl > $(BUILD)/reports/check_clocks_$$corner.txt 2>&1 || failed=1; \
	  grep "^FAIL\|failed$$" $(BUILD)/reports/check_clocks_$$corner.txt | sed "s/^/$$corner: /"; \
	done; exit $$failed

utilization: $(BUILD)/6_final.odb
	openroad -exit -no_init scripts/utilization.tcl 2>&1 | tee $(BUILD)/reports/utilization.txt
	@grep -q "^PASS" $(BUILD)/reports/utilization.txt

# SIGN-OFF OF THE WHOLE BLOCK
# Every result from the committed files to GDS, signoff on both configurations and the
# own checks. The full sky130 run (about 90 minutes, most of it DRC) goes beside the
# others, which run one after another. Each runs even when one before it failed; any
# failure fails the target.
OWN_CHECKS := check-floorplan check-scan scan-flush-final xcheck stream-match check-clocks utilization ihp-sta views
sky130-signoff: gds final-views
	$(SIGNOFF_FULL) --record signoff/$(DESIGN).toml

# The IHP reference is a synthesized netlist and is never laid out. Its database holds the
# linked netlist alone, so that the function and logic checks can read it; the layout,
# timing and deck checks need a layout, and ihp-sta times the netlist instead.
$(STAMPS)/ihp-database.md5: FORCE $(IHP)/1_synth.v
	$(call stamp,flow/ihp/database.tcl $(IHP)/1_synth.v $(IHP_LIBS),$(OPENROAD) flow/ihp/database.tcl)

$(IHP)/1_synth.odb: $(STAMPS)/ihp-database.md5
	$(OPENROAD) flow/ihp/database.tcl > $(IHP)/logs/1_database.log 2>&1 || { tail -20 $(IHP)/logs/1_database.log; exit 1; }

ihp-signoff: $(IHP)/1_synth.odb
	$(SIGNOFF) signoff/$(DESIGN)_ihp.toml --only lock,design,size,bench,gatesim,equiv,rtl,structure,crossings --out build/signoff/$(DESIGN)_ihp.netlist
	$(SIGNOFF) signoff/$(DESIGN)_ihp.toml --early $(IHP)/1_synth.v

signoff: gds final-views
	@mkdir -p $(BUILD)/logs
	@$(MAKE) --no-print-directory sky130-signoff > $(BUILD)/logs/sky130_signoff.log 2>&1 & sky130=$$!; \
	failed=""; for target in ihp-signoff $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	wait $$sky130 || failed="$$failed sky130-signoff"; \
	grep -A40 "^signoff [0-9]" $(BUILD)/logs/sky130_signoff.log | grep -v "^PASS\|^ *note:"; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL:$$failed"; exit 1; fi; echo "make signoff: every check passed"

# CONTINUOUS INTEGRATION
# The bench, its coverage and its mutants on the RTL, then the flow through placement and scan
# stitching, held to the floorplan and scan targets and to the early sign-off.
ci: bench coverage mutants xcheck check-floorplan check-scan early ihp-sta

clean:
	rm -rf $(BUILD) $(IHP) $(VIEWS) $(STAMPS) build/signoff/$(DESIGN) build/signoff/$(DESIGN)_ihp \
		build/signoff/$(DESIGN).early build/signoff/$(DESIGN)_ihp.early build/signoff/$(DESIGN).bench
