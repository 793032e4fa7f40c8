ASAP7 = $(FLOW_HOME)/platforms/asap7
BACKEND_SHELL_SCRIPTS = $(FLOW_COMMON) flow/scripts/drt_retry.tcl flow/scripts/4_clock_report.tcl flow/scripts/lane_skew.tcl flow/scripts/buffer_chains.tcl flow/scripts/tie_cells.tcl flow/scripts/clock_arrival.tcl flow/scripts/capture_skew.tcl
VIEWS = $(FLOW_BUILD)/views

.PHONY: cts route finish eco mend hold-vt views gds

# clock tree
cts: $(FLOW_BUILD)/4_1_cts.odb

$(FLOW_BUILD)/4_1_cts.odb: $(FLOW_BUILD)/3_4_detail_place.odb flow/scripts/4_1_cts.tcl $(BACKEND_SHELL_SCRIPTS)
	$(call flow_stage,4_1_cts)

# routing
route: $(FLOW_BUILD)/5_2_detail_route.odb

$(FLOW_BUILD)/5_1_global_route.odb: $(FLOW_BUILD)/4_1_cts.odb flow/scripts/5_1_global_route.tcl $(BACKEND_SHELL_SCRIPTS)
	$(call flow_stage,5_1_global_route)

$(FLOW_BUILD)/5_2_detail_route.odb: $(FLOW_BUILD)/5_1_global_route.odb flow/scripts/5_2_detail_route.tcl $(BACKEND_SHELL_SCRIPTS)
	$(call flow_stage,5_2_detail_route)

# fill, the routed database's files, the ECO and the final files
finish: $(FLOW_BUILD)/7_6_final.gds

$(FLOW_BUILD)/6_1_fill.odb: $(FLOW_BUILD)/5_2_detail_route.odb flow/scripts/6_1_fill.tcl $(BACKEND_SHELL_SCRIPTS)
	$(call flow_stage,6_1_fill)

$(FLOW_BUILD)/6_2_final.odb: $(FLOW_BUILD)/6_1_fill.odb flow/scripts/6_2_final.tcl $(BACKEND_SHELL_SCRIPTS)
	$(call flow_stage,6_2_final)

# One ECO round on the routed database in its own extraction. A database
# that meets setup and hold passes through unchanged. Setup is repaired by
# Vt swaps only, which change no wire: a net routed again among the
# finished wires reads worse than before, whether a new buffer's (run 22,
# ECO_MOVES=all) or a clock leaf's and a resized driver's (run 23,
# ECO_MOVES=skew). Nor did the close mode (run 26, ECO_MOVES=close), which
# changes wires only where the extraction fails an electrical or hold check:
# its slew buffer on a 43-load net took the net's whole route, and setup went
# from -20.1 to -31.6 ps, router violations from 31 to 533.
eco: $(FLOW_BUILD)/7_1_eco.odb

# The repairs and the detailed route run in two sessions, since the router's
# first passes need nearly all of the machine's memory without the timer.
define eco_round
	@mkdir -p $(FLOW_LOGS)
	ECO_SOURCE=$(2) ECO_NAME=$(1) ECO_SOURCE_DRC=$(3) ECO_MOVES=$(4) $(FLOW_OPENROAD) flow/scripts/7_1_eco.tcl > $(FLOW_LOGS)/$(1).log 2>&1 || \
		(tail -n 20 $(FLOW_LOGS)/$(1).log; exit 1)
	ECO_NAME=$(1) $(FLOW_OPENROAD) flow/scripts/7_1_eco_route.tcl > $(FLOW_LOGS)/$(1)_route.log 2>&1 || \
		(tail -n 20 $(FLOW_LOGS)/$(1)_route.log; exit 1)
	@cat $(FLOW_BUILD)/reports/$(1).txt
endef

$(FLOW_BUILD)/7_1_eco.odb: $(FLOW_BUILD)/6_2_final.odb flow/scripts/7_1_eco.tcl flow/scripts/7_1_eco_route.tcl $(BACKEND_SHELL_SCRIPTS)
	$(call eco_round,7_1_eco,6_2_final,5_2_route_drc.rpt,vt)

$(FLOW_BUILD)/7_2_final.odb: $(FLOW_BUILD)/7_1_eco.odb flow/scripts/6_2_final.tcl $(BACKEND_SHELL_SCRIPTS)
	@mkdir -p $(FLOW_LOGS)
	FINAL_SOURCE=7_1_eco FINAL_NAME=7_2_final $(FLOW_OPENROAD) flow/scripts/6_2_final.tcl > $(FLOW_LOGS)/7_2_final.log 2>&1 || \
		(tail -n 20 $(FLOW_LOGS)/7_2_final.log; exit 1)
	@cat $(FLOW_BUILD)/reports/7_2_final.txt

$(FLOW_BUILD)/7_2_final.def $(FLOW_BUILD)/7_2_final.v $(FLOW_BUILD)/7_2_final.sdc $(FLOW_BUILD)/7_2_final.spef: $(FLOW_BUILD)/7_2_final.odb

# The mending round (flow/scripts/7_3_mend.tcl) on the ECO round's final
# database and its extraction: a leaf buffer for each register clock pin over
# the typical-corner slew aim, the largest drive for each driver of a pin over
# the slew limit, and a split of each net of many loads on a failing setup
# path. Only the nets on the changed cells are routed again.
mend: $(FLOW_BUILD)/7_4_final.odb

$(FLOW_BUILD)/7_3_mend.odb: $(FLOW_BUILD)/7_2_final.odb flow/scripts/7_3_mend.tcl flow/scripts/7_1_eco_route.tcl $(BACKEND_SHELL_SCRIPTS)
	@mkdir -p $(FLOW_LOGS)
	$(FLOW_OPENROAD) flow/scripts/7_3_mend.tcl > $(FLOW_LOGS)/7_3_mend.log 2>&1 || \
		(tail -n 20 $(FLOW_LOGS)/7_3_mend.log; exit 1)
	ECO_NAME=7_3_mend $(FLOW_OPENROAD) flow/scripts/7_1_eco_route.tcl > $(FLOW_LOGS)/7_3_mend_route.log 2>&1 || \
		(tail -n 20 $(FLOW_LOGS)/7_3_mend_route.log; exit 1)
	@cat $(FLOW_BUILD)/reports/7_3_mend.txt

$(FLOW_BUILD)/7_4_final.odb: $(FLOW_BUILD)/7_3_mend.odb flow/scripts/6_2_final.tcl $(BACKEND_SHELL_SCRIPTS)
	@mkdir -p $(FLOW_LOGS)
	FINAL_SOURCE=7_3_mend FINAL_NAME=7_4_final $(FLOW_OPENROAD) flow/scripts/6_2_final.tcl > $(FLOW_LOGS)/7_4_final.log 2>&1 || \
		(tail -n 20 $(FLOW_LOGS)/7_4_final.log; exit 1)
	@cat $(FLOW_BUILD)/reports/7_4_final.txt

$(FLOW_BUILD)/7_4_final.def $(FLOW_BUILD)/7_4_final.v $(FLOW_BUILD)/7_4_final.sdc $(FLOW_BUILD)/7_4_final.spef: $(FLOW_BUILD)/7_4_final.odb

$(FLOW_BUILD)/7_4_final.gds: $(FLOW_BUILD)/7_4_final.odb $(FLOW_BUILD)/objects/cbf.lyt
	$(call stream_gds,7_4_final)

# Hold by Vt swaps on the mended database and its extraction
# (flow/scripts/7_5_hold_vt.tcl): for each endpoint that misses hold at FF, its
# register's clock buffers to SLVT and its launching register and that
# register's leaf to RVT, step by step, a step undone where it costs setup or
# hold. No wire changes.
hold-vt: $(FLOW_BUILD)/7_6_final.odb

$(FLOW_BUILD)/7_5_hold_vt.odb: $(FLOW_BUILD)/7_4_final.odb flow/scripts/7_5_hold_vt.tcl $(BACKEND_SHELL_SCRIPTS)
	$(call flow_stage,7_5_hold_vt)

$(FLOW_BUILD)/7_6_final.odb: $(FLOW_BUILD)/7_5_hold_vt.odb flow/scripts/6_2_final.tcl $(BACKEND_SHELL_SCRIPTS)
	@mkdir -p $(FLOW_LOGS)
	FINAL_SOURCE=7_5_hold_vt FINAL_NAME=7_6_final $(FLOW_OPENROAD) flow/scripts/6_2_final.tcl > $(FLOW_LOGS)/7_6_final.log 2>&1 || \
		(tail -n 20 $(FLOW_LOGS)/7_6_final.log; exit 1)
	@cat $(FLOW_BUILD)/reports/7_6_final.txt

$(FLOW_BUILD)/7_6_final.def $(FLOW_BUILD)/7_6_final.v $(FLOW_BUILD)/7_6_final.sdc $(FLOW_BUILD)/7_6_final.spef: $(FLOW_BUILD)/7_6_final.odb

$(FLOW_BUILD)/7_6_final.gds: $(FLOW_BUILD)/7_6_final.odb $(FLOW_BUILD)/objects/cbf.lyt
	$(call stream_gds,7_6_final)

# KLayout reads the LEF paths of its technology file relative to the DEF's
# folder, so the file is made for that folder. Streamed with a file made for
# another folder, the GDS loses its vias with a warning only.
GDS_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_128x64,$(ASAP7)/lef/$(macro).lef)
GDS_CELLS = $(foreach flavour,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(FLOW_BUILD)/objects/cbf.lyt: $(ASAP7)/KLayout/asap7.lyt
	@mkdir -p $(dir $@)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $< --output $@ \
		--lef-files $(GDS_LEFS) \
		--reference-dir $(FLOW_BUILD)

# The platform's layer map puts the pins on datatype 251 and their labels on
# datatype 2 of each metal, which is what LVS reads. The SRAMs have no layout.
define stream_gds
	@mkdir -p $(FLOW_LOGS)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
		-rd design_name=cbf \
		-rd in_def=$(FLOW_BUILD)/$(1).def \
		-rd in_files="$(GDS_CELLS)" \
		-rd seal_file= \
		-rd out_file=$(FLOW_BUILD)/$(1).gds \
		-rd tech_file=$(FLOW_BUILD)/objects/cbf.lyt \
		-rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(FLOW_LOGS)/$(1)_gds.log 2>&1 || \
		(tail -n 20 $(FLOW_LOGS)/$(1)_gds.log; exit 1)
endef

gds: $(FLOW_BUILD)/7_6_final.gds

$(FLOW_BUILD)/7_2_final.gds: $(FLOW_BUILD)/7_2_final.odb $(FLOW_BUILD)/objects/cbf.lyt
	$(call stream_gds,7_2_final)

# the routed database before the ECO, for a sign-off run of its own
$(FLOW_BUILD)/6_2_final.gds: $(FLOW_BUILD)/6_2_final.odb $(FLOW_BUILD)/objects/cbf.lyt
	$(call stream_gds,6_2_final)

# Hand-off views of the final database, or of the one that VIEW_SOURCE names
# (make views VIEW_SOURCE=6_2_final). Each Liberty view is written in a
# session that loads only its own corner, and the shift constraints in a third.
# The kit has one set of extraction rules, so both corners take the one SPEF.
VIEW_SOURCE ?= 7_6_final

views: $(VIEWS)/cbf.gds

$(VIEWS)/cbf.gds: $(FLOW_BUILD)/$(VIEW_SOURCE).gds $(FLOW_BUILD)/$(VIEW_SOURCE).odb flow/scripts/6_3_views.tcl $(FLOW_COMMON)
	rm -rf $(VIEWS)
	@mkdir -p $(VIEWS) $(FLOW_LOGS)
	for session in slow fast shift; do \
		VIEW_SOURCE=$(VIEW_SOURCE) VIEW_SESSION=$$session $(FLOW_OPENROAD) flow/scripts/6_3_views.tcl > $(FLOW_LOGS)/6_3_views_$$session.log 2>&1 || \
			{ tail -n 20 $(FLOW_LOGS)/6_3_views_$$session.log; exit 1; }; \
	done
	cp $(FLOW_BUILD)/$(VIEW_SOURCE).v $(VIEWS)/cbf.v
	cp $(FLOW_BUILD)/$(VIEW_SOURCE).spef $(VIEWS)/cbf_ss.spef
	cp $(FLOW_BUILD)/$(VIEW_SOURCE).spef $(VIEWS)/cbf_ff.spef
	cp $(FLOW_BUILD)/scan_chains.txt $(VIEWS)/cbf_scan_chains.txt
	cp $(FLOW_BUILD)/$(VIEW_SOURCE).gds $@
	@cat $(foreach session,slow fast shift,$(FLOW_BUILD)/reports/6_3_views_$(session).txt)
