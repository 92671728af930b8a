FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
# Threads of every OpenROAD and synthesis stage. Runs repeat exactly only at the
# same count; the levels are built one after the other, so a top stage takes 12 of
# the machine's 15 cores and leaves the rest to sign-off and checks. The
# partition's stages take 8, the count of its builds of record.
NUM_CORES ?= 12
FLOW_BUILD = build/flow
ASAP7 = $(FLOW_HOME)/platforms/asap7

# STAGE RUNNER
# A stage reruns only when the content of one of its inputs, or its command
# with every setting expanded, has changed. The hashes are kept next to the
# output, and written only after the stage has succeeded. This file itself is
# no input, so a setting reruns only the stages whose commands name it.
#   $(1) output, $(2) input files, $(3) command
define run_stage
	@cd $(FLOW_ROOT) && mkdir -p $(dir $(1)) && \
	sha256sum $(2) > $(1).inputs && \
	printf '%s\n' '$(subst ','\'',$(strip $(3)))' | sha256sum | sed 's/ -$$/ command/' >> $(1).inputs && \
	if [ -f $(1) ] && cmp -s $(1).inputs $(1).sha256; then \
	  echo "$(1): inputs unchanged"; \
	  rm -f $(1).inputs; \
	else \
	  echo "$(1): running"; \
	  rm -f $(1).sha256 && \
	  $(3) && \
	  mv $(1).inputs $(1).sha256; \
	fi
endef

# Synthesis in ORFS, up to the netlist. The platform overwrites
# DONT_USE_CELLS, so it is given on the command line: DFFHQx4 has no scan
# twin, and SLVT is kept for repair.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL
#   $(1) design, $(2) Verilog files, $(3) SDC
define orfs_synth
	rm -rf $(FLOW_BUILD)/$(1)/orfs && \
	TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
	  WORK_HOME=$(FLOW_ROOT)/$(FLOW_BUILD)/$(1)/orfs \
	  VERILOG_FILES="$(addprefix $(FLOW_ROOT)/,$(2))" \
	  SDC_FILE=$(FLOW_ROOT)/$(3) \
	  DONT_USE_CELLS="$(SYNTH_DONT_USE)" NUM_CORES=$(NUM_CORES) \
	  $(FLOW_ROOT)/$(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v && \
	mkdir -p $(FLOW_BUILD)/$(1)/reports && \
	cp $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $(FLOW_BUILD)/$(1)/synth.v && \
	cp $(FLOW_BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(FLOW_BUILD)/$(1)/reports/synth_stat.txt
endef

# Own OpenROAD stages, each from the database that the stage before saved.
#   $(1) design, $(2) stage input (netlist or stage name), $(3) script, $(4) log
define openroad_stage
	env FLOW_HOME=$(FLOW_HOME) FLOW_DIR=flow NUM_CORES=$(NUM_CORES) \
	  DESIGN_NAME=$(1) WORK_DIR=$(FLOW_BUILD)/$(1) STAGE_INPUT=$(2) \
	  $($(1)_settings) \
	  openroad -no_init -exit -log $(FLOW_BUILD)/$(1)/$(4).log $(3)
endef

# BANK PARTITION
BANK_RTL = rtl/sbuf_bank.v \
  $(sort $(patsubst $(FLOW_ROOT)/%,%,$(wildcard $(FLOW_ROOT)/rtl/sbuf_bank_*.v))) \
  rtl/sbuf_ram_256x128.v rtl/sbuf_clock_gate.v
BANK_SDC = constraints/sbuf_bank.sdc
BANK = $(FLOW_BUILD)/sbuf_bank
# At a target density of 0.60 the placer packed the logic into the two middle pin
# channels, and its own wires crowded the band under the macros. 0.45 spreads it over
# all four.
# The global router keeps 5% of each layer's tracks back instead of the platform's
# 25%. The band under the macros carries mainly long straight crossing wires, and its
# cells fill a fifth of it, so few tracks go to pin access there (see the routing record).
# Without the request queue slots, 10% left 287 overflows at the second channel's mouth
# after 50 rounds; with the wider sparse strip there alone the global route still
# overflowed after 40 rounds and was stopped, and with 5% it cleared after 18.
# CHANNEL_SPLIT gives each net that reaches a second pin channel a buffer in the
# band under it, so that the estimate sees the wire round the macros: global
# route -320.3 ps at 0690afe, -92.2 ps with it and the closed strip above the
# macros (flow/scripts/channel_split.tcl, runs/closure.rst).
sbuf_bank_settings = SDC_FILE=$(BANK_SDC) \
  MACRO_LEFS=$(ASAP7)/lef/fakeram_256x128.lef \
  MACRO_LIBS=$(ASAP7)/lib/NLDM/fakeram_256x128.lib \
  MAX_ROUTING_LAYER=M5 PLACE_DENSITY=0.45 \
  ROUTING_ADJUSTMENT=0.05 CHANNEL_SPLIT=1 WIRE_RC_FIT=1

BANK_STAGES = bank-synth bank-floorplan bank-pdn bank-scan bank-place bank-abstract bank-stitch \
  bank-cts bank-grt bank-route bank-eco bank-finish bank-views bank-place-func
$(BANK_STAGES): NUM_CORES = 8

.PHONY: bank-synth bank-floorplan bank-pdn bank-scan bank-place bank-abstract

bank-synth:
	$(call run_stage,$(BANK)/synth.v,$(BANK_RTL) flow/sbuf_bank/config.mk,\
	  $(call orfs_synth,sbuf_bank,$(BANK_RTL),$(BANK_SDC)))

bank-floorplan: bank-synth
	$(call run_stage,$(BANK)/floorplan.odb,$(BANK)/synth.v flow/sbuf_bank/floorplan.tcl \
	  flow/scripts/open.tcl,\
	  $(call openroad_stage,sbuf_bank,netlist,flow/sbuf_bank/floorplan.tcl,floorplan))

bank-pdn: bank-floorplan
	$(call run_stage,$(BANK)/pdn.odb,$(BANK)/floorplan.odb flow/sbuf_bank/pdn.tcl \
	  flow/scripts/open.tcl,\
	  $(call openroad_stage,sbuf_bank,floorplan,flow/sbuf_bank/pdn.tcl,pdn))

bank-scan: bank-pdn
	$(call run_stage,$(BANK)/scan.odb,$(BANK)/pdn.odb flow/scripts/scan_replace.tcl \
	  flow/scripts/open.tcl,\
	  $(call openroad_stage,sbuf_bank,pdn,flow/scripts/scan_replace.tcl,scan))

bank-place: bank-scan
	$(call run_stage,$(BANK)/place.odb,$(BANK)/scan.odb $(BANK_SDC) flow/scripts/place.tcl flow/scripts/rc.tcl \
	  flow/scripts/channel_split.tcl flow/scripts/check_layout.tcl flow/scripts/open.tcl,\
	  $(call openroad_stage,sbuf_bank,scan,flow/scripts/place.tcl,place))

bank-abstract: bank-stitch
	$(call run_stage,$(BANK)/sbuf_bank_ss.lib,$(BANK)/stitch.odb $(BANK_SDC) flow/scripts/abstract.tcl flow/scripts/rc.tcl \
	  flow/scripts/open.tcl,\
	  $(call openroad_stage,sbuf_bank,stitch,flow/scripts/abstract.tcl,abstract_ss))
	$(call run_stage,$(BANK)/sbuf_bank_ff.lib,$(BANK)/stitch.odb $(BANK_SDC) flow/scripts/abstract.tcl flow/scripts/rc.tcl \
	  flow/scripts/open.tcl,\
	  LIB_CORNER=FF $(call openroad_stage,sbuf_bank,stitch,flow/scripts/abstract.tcl,abstract_ff))

# BANK AFTER PLACEMENT
# Repair stages time the slow and fast corners in one session. Views are written
# one corner a session.
BANK_REPAIR = LIB_CORNERS="SS FF" SETUP_MARGIN=5 HOLD_MARGIN=10 \
  MACRO_CLOCK_PIN=clk MACRO_CLOCK_BUFFER=BUFx4_ASAP7_75t_L MACRO_CLOCK_LEAD=80

# GDS of a level: the platform's cell layouts merged under the DEF at run time.
# The fakeram and fakeregfile macros have no layout in the platform and stay empty cells.
# KLayout reads every LEF beside the DEF, and the level's folder holds its own
# abstracts, so the DEF is streamed from a folder of its own.
#   $(1) design, $(2) macro LEFs, $(3) layouts of hardened partitions, $(4) top
#   cell, if the design's folder is named otherwise
define stream_gds
	rm -rf $(FLOW_BUILD)/$(1)/stream && mkdir -p $(FLOW_BUILD)/$(1)/stream && \
	cp $(FLOW_BUILD)/$(1)/final.def $(FLOW_BUILD)/$(1)/stream/final.def && \
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(ASAP7)/KLayout/asap7.lyt --output $(FLOW_BUILD)/$(1)/stream/klayout.lyt \
	  --lef-files $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(2) \
	  --reference-dir $(FLOW_BUILD)/$(1)/stream && \
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(or $(4),$(1)) \
	  -rd in_def=$(FLOW_BUILD)/$(1)/stream/final.def \
	  -rd in_files="$(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds $(3)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$(FLOW_BUILD)/$(1)/final.gds \
	  -rd tech_file=$(FLOW_BUILD)/$(1)/stream/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/$(1)/gds.log 2>&1
endef

.PHONY: bank-stitch bank-cts bank-grt bank-route bank-eco bank-finish bank-views

bank-stitch: bank-place
	$(call run_stage,$(BANK)/stitch.odb,$(BANK)/place.odb $(BANK_SDC) flow/scripts/scan_stitch.tcl flow/scripts/rc.tcl \
	  flow/scripts/open.tcl,\
	  SCAN_CHAINS=core_clk:0-3 $(call openroad_stage,sbuf_bank,place,flow/scripts/scan_stitch.tcl,stitch))

bank-cts: bank-stitch
	$(call run_stage,$(BANK)/cts.odb,$(BANK)/stitch.odb $(BANK_SDC) flow/scripts/cts.tcl flow/scripts/rc.tcl \
	  flow/scripts/channel_split.tcl flow/scripts/clock.tcl flow/scripts/scan_reorder.tcl flow/scripts/open.tcl,\
	  $(BANK_REPAIR) $(call openroad_stage,sbuf_bank,stitch,flow/scripts/cts.tcl,cts))

# Global route without repair: see GRT_REPAIR in the stage's script.
bank-grt: bank-cts
	$(call run_stage,$(BANK)/grt.odb,$(BANK)/cts.odb $(BANK_SDC) flow/scripts/grt.tcl flow/scripts/rc.tcl \
	  flow/scripts/clock.tcl flow/scripts/open.tcl,\
	  $(BANK_REPAIR) GRT_REPAIR=0 $(call openroad_stage,sbuf_bank,cts,flow/scripts/grt.tcl,grt))

bank-route: bank-grt
	$(call run_stage,$(BANK)/route.odb,$(BANK)/grt.odb flow/scripts/route.tcl \
	  flow/scripts/open.tcl,\
	  $(call openroad_stage,sbuf_bank,grt,flow/scripts/route.tcl,route))

# Repair on the extracted wires of the routed partition. Repair on placement or
# global route estimates leaves the nets that run round the macros through the
# band to this stage. It swaps threshold voltage only and keeps every wire: a
# full reroute after a complete repair lost the repair's gain and left 83
# router violations (runs/closure.rst).
bank-eco: bank-route
	$(call run_stage,$(BANK)/eco.odb,$(BANK)/route.odb $(BANK_SDC) flow/scripts/eco.tcl flow/scripts/vt_swap.tcl flow/scripts/rc.tcl \
	  flow/scripts/extract.tcl flow/scripts/clock.tcl flow/scripts/open.tcl,\
	  $(BANK_REPAIR) ECO_REROUTE=none $(call openroad_stage,sbuf_bank,route,flow/scripts/eco.tcl,eco))

bank-finish: bank-eco
	$(call run_stage,$(BANK)/final.gds,$(BANK)/eco.odb flow/scripts/finish.tcl \
	  flow/scripts/open.tcl,\
	  $(call openroad_stage,sbuf_bank,eco,flow/scripts/finish.tcl,finish) && \
	  $(call stream_gds,sbuf_bank,$(ASAP7)/lef/fakeram_256x128.lef))

#   $(1) view, $(2) Liberty corner
define bank_view
	$(call run_stage,$(BANK)/sbuf_bank_$(1).lib,$(BANK)/final.gds $(BANK_SDC) flow/scripts/views.tcl \
	  flow/scripts/open.tcl,\
	  VIEW_NAME=$(1) LIB_CORNER=$(2) $(call openroad_stage,sbuf_bank,final,flow/scripts/views.tcl,views_$(1)))
endef

bank-views: bank-finish
	$(call bank_view,slow,SS)
	$(call bank_view,typical,TT)
	$(call bank_view,fast,FF)

# TOP
TOP_RTL = $(filter-out rtl/sbuf_bank%.v rtl/sbuf_ram_256x128.v,\
  $(sort $(patsubst $(FLOW_ROOT)/%,%,$(wildcard $(FLOW_ROOT)/rtl/*.v))))
TOP_SDC = constraints/sbuf.sdc
TOP = $(FLOW_BUILD)/sbuf
# The reset pins are asynchronous. The placement check accepts them without an input
# delay, and the synchronizer stages that only they reach, as long as the SDC bounds them.
# The floorplan places the routed partition's abstract, the one that the GDS merge and
# sign-off read. Up to placement the top times the placed partition's views. From the
# clock tree on it reads the routed partition's, one a corner, whose clock pin has the
# partition's own tree behind it.
TOP_MACRO_LIBS = $(ASAP7)/lib/NLDM/fakeregfile_32x46.lib $(BANK)/sbuf_bank_ss.lib
TOP_FINAL_LIBS = $(foreach view,slow typical fast,$(BANK)/sbuf_bank_$(view).lib)
sbuf_settings = SDC_FILE=$(TOP_SDC) \
  MACRO_LEFS="$(ASAP7)/lef/fakeregfile_32x46.lef $(BANK)/sbuf_bank.lef" \
  MACRO_LIBS="$(TOP_MACRO_LIBS)" \
  ASYNCHRONOUS_INPUTS="core_rst_n smp_rst_n apb_rst_n" \
  MAX_ROUTING_LAYER=M7 PLACE_DENSITY=0.60 ROUTING_ADJUSTMENT=$(TOP_ROUTING_ADJUSTMENT) \
  MAX_WIRE_LENGTH=80
# The placer and the tree stage keep the platform's 25% of each layer back.
# The global router keeps 10%, as in the partition: with 25% the top's route
# of ed7e704 still overflowed after 30 extra rounds, every overflow on M2, M4
# and M6 in the spine east of its middle, while 10% left none after two
# rounds, at 13.8% of the tracks used overall (runs/second_pass.rst).
TOP_ROUTING_ADJUSTMENT = 0.25

.PHONY: top-synth top-floorplan top-pdn top-scan top-place top-cts

top-synth: bank-abstract
	$(call run_stage,$(TOP)/synth.v,$(TOP_RTL) $(BANK)/sbuf_bank_ss.lib flow/sbuf/config.mk,\
	  $(call orfs_synth,sbuf,$(TOP_RTL),$(TOP_SDC)))

top-floorplan: top-synth bank-views
	$(call run_stage,$(TOP)/floorplan.odb,$(TOP)/synth.v $(BANK)/sbuf_bank.lef flow/sbuf/floorplan.tcl \
	  flow/scripts/open.tcl,\
	  $(call openroad_stage,sbuf,netlist,flow/sbuf/floorplan.tcl,floorplan))

top-pdn: top-floorplan
	$(call run_stage,$(TOP)/pdn.odb,$(TOP)/floorplan.odb flow/sbuf/pdn.tcl \
	  flow/scripts/open.tcl,\
	  $(call openroad_stage,sbuf,floorplan,flow/sbuf/pdn.tcl,pdn))

top-scan: top-pdn
	$(call run_stage,$(TOP)/scan.odb,$(TOP)/pdn.odb flow/scripts/scan_replace.tcl \
	  flow/scripts/open.tcl,\
	  $(call openroad_stage,sbuf,pdn,flow/scripts/scan_replace.tcl,scan))

top-place: top-scan
	$(call run_stage,$(TOP)/place.odb,$(TOP)/scan.odb $(TOP_SDC) $(BANK)/sbuf_bank_ss.lib flow/scripts/place.tcl flow/scripts/rc.tcl \
	  flow/scripts/check_layout.tcl flow/scripts/open.tcl,\
	  $(call openroad_stage,sbuf,scan,flow/scripts/place.tcl,place))

# Chains 16 to 21 are the top's own. The split among clocks follows the flop
# counts, and the stage fails if another split would shorten the longest chain.
.PHONY: top-stitch

top-stitch: top-place
	$(call run_stage,$(TOP)/stitch.odb,$(TOP)/place.odb $(TOP_SDC) $(BANK)/sbuf_bank_ss.lib \
	  flow/scripts/scan_stitch.tcl flow/scripts/rc.tcl flow/scripts/open.tcl,\
	  SCAN_CHAINS="core_clk:16-19 smp_clk:20 apb_clk:21" \
	  $(call openroad_stage,sbuf,place,flow/scripts/scan_stitch.tcl,stitch))

# Private, so that the stages before the tree keep the placed views.
top-cts: private TOP_MACRO_LIBS = $(ASAP7)/lib/NLDM/fakeregfile_32x46.lib $(BANK)/sbuf_bank_slow.lib

top-cts: top-stitch bank-views
	$(call run_stage,$(TOP)/cts.odb,$(TOP)/stitch.odb $(TOP_SDC) $(TOP_FINAL_LIBS) $(BANK)/sbuf_bank_slow.registers \
	  flow/sbuf/cts.tcl flow/scripts/scan_reorder.tcl flow/scripts/open.tcl,\
	  PARTITION_REGISTERS=$(BANK)/sbuf_bank_slow.registers \
	  $(call openroad_stage,sbuf,stitch,flow/sbuf/cts.tcl,cts))

# TOP AFTER THE CLOCK TREE
# Repair times the slow corner with the partition's slow view and the fast
# corner with its fast view.
TOP_REPAIR = LIB_CORNERS="SS FF" SETUP_MARGIN=5 HOLD_MARGIN=10 \
  MACRO_LIBS_SS="$(ASAP7)/lib/NLDM/fakeregfile_32x46.lib $(BANK)/sbuf_bank_slow.lib" \
  MACRO_LIBS_FF="$(ASAP7)/lib/NLDM/fakeregfile_32x46.lib $(BANK)/sbuf_bank_fast.lib"

.PHONY: top-repair top-grt top-route top-eco top-fix top-finish

top-repair top-grt top-route top-eco top-fix top-finish: private TOP_MACRO_LIBS = $(ASAP7)/lib/NLDM/fakeregfile_32x46.lib $(BANK)/sbuf_bank_slow.lib
top-grt top-route top-eco top-fix top-finish: private TOP_ROUTING_ADJUSTMENT = 0.10

# Repair on the placement estimate after the tree, then a global route without
# repair, as in the partition.
top-repair: top-cts
	$(call run_stage,$(TOP)/repair.odb,$(TOP)/cts.odb $(TOP_SDC) $(TOP_FINAL_LIBS) flow/sbuf/repair.tcl \
	  flow/scripts/clock.tcl flow/scripts/open.tcl,\
	  $(TOP_REPAIR) $(call openroad_stage,sbuf,cts,flow/sbuf/repair.tcl,repair))

top-grt: top-repair
	$(call run_stage,$(TOP)/grt.odb,$(TOP)/repair.odb $(TOP_SDC) $(TOP_FINAL_LIBS) flow/scripts/grt.tcl flow/scripts/rc.tcl \
	  flow/scripts/clock.tcl flow/scripts/open.tcl,\
	  $(TOP_REPAIR) GRT_REPAIR=0 $(call openroad_stage,sbuf,repair,flow/scripts/grt.tcl,grt))

top-route: top-grt
	$(call run_stage,$(TOP)/route.odb,$(TOP)/grt.odb flow/scripts/route.tcl \
	  flow/scripts/open.tcl,\
	  $(call openroad_stage,sbuf,grt,flow/scripts/route.tcl,route))

# Repair on the routed top's extracted wires, as in the partition: the return
# data's wires over the partitions and through the spine are known only here.
# Threshold voltage swap only, as in the partition.
top-eco: top-route
	$(call run_stage,$(TOP)/eco.odb,$(TOP)/route.odb $(TOP_SDC) $(TOP_FINAL_LIBS) flow/scripts/eco.tcl flow/scripts/vt_swap.tcl \
	  flow/scripts/rc.tcl flow/scripts/extract.tcl flow/scripts/clock.tcl flow/scripts/open.tcl,\
	  $(TOP_REPAIR) ECO_REROUTE=none $(call openroad_stage,sbuf,route,flow/scripts/eco.tcl,eco))

# Hold, slew and capacitance repair on the routed top's extracted wires, with
# only the nets whose pins changed or moved routed again (flow/scripts/fix.tcl,
# then flow/scripts/fix_route.tcl). When the router stops on a pin without
# access (DRT-1231), that cell's nets are routed anew, as in the revision's
# ECO, at most four times. The repair keeps 15 ps of hold margin against the
# flow's 10: on the routed top of 2ffe7bc OpenROAD's extraction read the worst
# hold 2.8 ps better than sign-off's (-25.0 against -27.8 ps at FF), and the
# new nets' wires are only estimated when it runs. A trial with 20 ps put 2,044
# hold buffers on that top, and its route began with 7,625 violations.
FIX_HOLD_MARGIN = 15
FIX_ROUTE_TRIES = 5
top-fix: top-eco
	$(call run_stage,$(TOP)/fix.odb,$(TOP)/eco.odb $(TOP_SDC) $(TOP_FINAL_LIBS) flow/scripts/fix.tcl \
	  flow/scripts/fix_route.tcl flow/scripts/vt_swap.tcl eco/access.tcl flow/scripts/rc.tcl flow/scripts/extract.tcl \
	  flow/scripts/clock.tcl flow/scripts/open.tcl,\
	  rm -f $(TOP)/reports/eco_access.rpt && \
	  $(TOP_REPAIR) HOLD_MARGIN=$(FIX_HOLD_MARGIN) $(call openroad_stage,sbuf,eco,flow/scripts/fix.tcl,fix) && \
	  for try in $$(seq $(FIX_ROUTE_TRIES)); do \
	    if $(TOP_REPAIR) $(call openroad_stage,sbuf,fix_guides,flow/scripts/fix_route.tcl,fix_route); then break; fi; \
	    pins=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(TOP)/fix_route.log); \
	    if [ -z "$$pins" ] || [ $$try -eq $(FIX_ROUTE_TRIES) ]; then exit 1; fi; \
	    ACCESS_OUTPUT=fix_guides ACCESS_PINS="$$pins" \
	      $(call openroad_stage,sbuf,fix_guides,eco/access.tcl,fix_access_$$try) || exit 1; \
	  done)

top-finish: top-fix
	$(call run_stage,$(TOP)/final.gds,$(TOP)/fix.odb $(BANK)/final.gds flow/scripts/finish.tcl \
	  flow/scripts/open.tcl,\
	  $(call openroad_stage,sbuf,fix,flow/scripts/finish.tcl,finish) && \
	  $(call stream_gds,sbuf,$(ASAP7)/lef/fakeregfile_32x46.lef $(BANK)/sbuf_bank.lef,$(BANK)/final.gds))

# FUNCTIONAL MODE TIMING AFTER PLACEMENT
# The place stage times the flow's mode, in which scan_en is free. These reports
# time the func mode alone, as sign-off does.
#   $(1) design, $(2) SDC of the mode
define func_report
	$(call run_stage,$(FLOW_BUILD)/$(1)/reports/place_func_summary.rpt,$(FLOW_BUILD)/$(1)/place.odb \
	  $(2) $(wildcard $(dir $(2))$(1).sdc) flow/scripts/report_timing.tcl flow/scripts/rc.tcl flow/scripts/open.tcl,\
	  MODE_SDC=$(2) $(call openroad_stage,$(1),place,flow/scripts/report_timing.tcl,place_func))
endef

.PHONY: bank-place-func top-place-func

bank-place-func: bank-place
	$(call func_report,sbuf_bank,constraints/sbuf_bank_func.sdc)

top-place-func: top-place
	$(call func_report,sbuf,constraints/sbuf_func.sdc)

# ESTIMATES AND PICTURES
# Outside CI, on the placed database as it stands: a trial global route and
# a picture of each level.
#   $(1) design
define route_estimate
	cd $(FLOW_ROOT) && $(call openroad_stage,$(1),place,flow/scripts/route_estimate.tcl,route_estimate)
endef

define picture
	cd $(FLOW_ROOT) && env WORK_DIR=$(FLOW_BUILD)/$(1) PICTURE=$(FLOW_BUILD)/$(1)/place.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/scripts/picture.tcl
endef

.PHONY: bank-route-estimate bank-picture bank-final-picture top-route-estimate top-picture \
  top-final-picture

bank-route-estimate:
	$(call route_estimate,sbuf_bank)

bank-picture:
	$(call picture,sbuf_bank)

bank-final-picture:
	cd $(FLOW_ROOT) && env WORK_DIR=$(BANK) PICTURE_STAGE=final PICTURE=$(BANK)/final.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/scripts/picture.tcl

top-route-estimate:
	$(call route_estimate,sbuf)

top-picture:
	$(call picture,sbuf)

top-final-picture:
	cd $(FLOW_ROOT) && env WORK_DIR=$(TOP) PICTURE_STAGE=final PICTURE=$(TOP)/final.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/scripts/picture.tcl
