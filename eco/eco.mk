# FLOORPLAN REVISION
# The revision's host_out pins leave from the north edge, and its budgets
# are those of its own SDC. The ECO starts from the base's routed top and
# writes its outputs into a folder of its own, under the base's file names.
ECO = $(FLOW_BUILD)/sbuf_eco
ECO_SDC = constraints/sbuf_eco.sdc
sbuf_eco_settings = $(subst SDC_FILE=$(TOP_SDC),SDC_FILE=$(ECO_SDC),$(sbuf_settings))

.PHONY: eco-route eco-finish eco-count signoff-eco signoff-eco-run checks-eco scan-shift-eco

eco-route eco-finish: private TOP_MACRO_LIBS = $(ASAP7)/lib/NLDM/fakeregfile_32x46.lib $(BANK)/sbuf_bank_slow.lib
eco-route eco-finish: private TOP_ROUTING_ADJUSTMENT = 0.10

# The changes and their global route, the flow's detailed route, and the
# moved paths timed on the routed wires, each in a session of its own.
# Before the changes they are timed on the base's own extraction. When the
# router stops on a pin without access (DRT-1231), that cell's nets are routed
# anew and the route runs again, at most four times.
ECO_ROUTE_TRIES = 5
# The ECO repairs hold on the placement estimate. On the revision of 0690afe
# the routed wires read host_out_data[215]'s output hold 16.4 ps below that
# estimate (+10.6 placed, -5.8 routed at FF) and sign-off 20.5 ps below it
# (-9.9), so the ECO's repair keeps 30 ps instead of the flow's 10.
ECO_HOLD_MARGIN = 30
eco-route: top-finish
	$(call run_stage,$(ECO)/route.odb,$(TOP)/fix.odb $(TOP)/final_slow.spef $(TOP)/final_fast.spef \
	  $(ECO_SDC) $(TOP_FINAL_LIBS) eco/eco.tcl eco/moved.tcl eco/timing.tcl eco/access.tcl \
	  flow/scripts/route.tcl flow/scripts/clock.tcl flow/scripts/open.tcl,\
	  mkdir -p $(ECO) && cp $(TOP)/fix.odb $(ECO)/base.odb && rm -f $(ECO)/reports/eco_access.rpt && \
	  BASE_PARASITICS="$(TOP)/final_slow.spef $(TOP)/final_fast.spef" $(TOP_REPAIR) HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  $(call openroad_stage,sbuf_eco,base,eco/eco.tcl,eco) && \
	  for try in $$(seq $(ECO_ROUTE_TRIES)); do \
	    if $(call openroad_stage,sbuf_eco,eco,flow/scripts/route.tcl,route); then break; fi; \
	    pins=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(ECO)/route.log); \
	    if [ -z "$$pins" ] || [ $$try -eq $(ECO_ROUTE_TRIES) ]; then exit 1; fi; \
	    ACCESS_PINS="$$pins" $(call openroad_stage,sbuf_eco,eco,eco/access.tcl,access_$$try) || exit 1; \
	  done && \
	  $(TOP_REPAIR) $(call openroad_stage,sbuf_eco,route,eco/timing.tcl,timing))

eco-finish: eco-route
	$(call run_stage,$(ECO)/final.gds,$(ECO)/route.odb $(BANK)/final.gds flow/scripts/finish.tcl \
	  flow/scripts/open.tcl,\
	  $(call openroad_stage,sbuf_eco,route,flow/scripts/finish.tcl,finish) && \
	  $(call stream_gds,sbuf_eco,$(ASAP7)/lef/fakeregfile_32x46.lef $(BANK)/sbuf_bank.lef,$(BANK)/final.gds,sbuf))

# Cells added, resized, moved and removed between the two routed databases.
eco-count: eco-route
	$(call run_stage,$(ECO)/reports/eco_count.rpt,$(TOP)/fix.odb $(ECO)/route.odb eco/count.tcl,\
	  env FLOW_HOME=$(FLOW_HOME) BASE_LAYOUT=$(TOP)/fix.odb REVISED_LAYOUT=$(ECO)/route.odb \
	  REPORT=$(ECO)/reports/eco_count.rpt openroad -no_init -exit eco/count.tcl)

# SIGN-OFF OF THE REVISION
# After the base's, and with the same own checks. Every step runs even after
# another has failed, and the target fails if any did.
signoff-eco:
	@failed=""; \
	for step in eco-count signoff-eco-run checks-eco scan-shift-eco; do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-eco failed:$$failed"; exit 1; fi; \
	echo "signoff-eco passed"

signoff-eco-run: bank-views eco-finish
	signoff run signoff/sbuf_eco.toml -j $(JOBS) --out build/signoff/sbuf_eco

checks-eco:
	@mkdir -p build/checks/sbuf_eco; failed=""; \
	for check in $(CHECKS_STA); do \
	  echo "== $$check"; \
	  env CHECK_THREADS=$(JOBS) TOP_NETLIST=build/signoff/sbuf_eco/layout/final.v \
	    TOP_PARASITICS=build/signoff/sbuf_eco/parasitics TOP_SDC=$(basename $(ECO_SDC)) \
	    REPORT_DIR=build/checks/sbuf_eco \
	    sta -no_init -no_splash -exit scripts/checks/$$check.tcl 2>&1 | tee build/checks/sbuf_eco/$$check.log; \
	  if [ $${PIPESTATUS[0]} -ne 0 ]; then failed="$$failed $$check"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "checks of the revision failed:$$failed"; exit 1; fi; \
	echo "checks of the revision passed"

# The chains are the base's, since the ECO moves no register between chains.
scan-shift-eco: bank-finish eco-finish
	env FLOW_HOME=$(FLOW_HOME) LEVEL=sbuf NETLIST=$(ECO)/final.v \
	  CHAIN_REPORT=$(TOP)/reports/scan_chains.rpt \
	  PARTITION_NETLIST=$(BANK)/final.v PARTITION_REPORT=$(BANK)/reports/scan_chains.rpt \
	  WORK=build/scan_shift/sbuf_eco tclsh scripts/scan_shift/scan_shift.tcl
