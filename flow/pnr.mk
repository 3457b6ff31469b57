PNR_BUILD ?= $(BUILD)

# kit views from the platform fragment; the partition is an abstract at the top
tl_link_LEFS = $(TECH_LEF) $(STDCELL_LEFS) $(call macro_lefs,tl_link)
tl_port_LEFS = $(TECH_LEF) $(STDCELL_LEFS) $(call macro_lefs,tl_port) \
	$(PNR_BUILD)/tl_link/abstract/tl_link.lef
tl_link_LIBS = $(LIBS_$(1)) $(call macro_libs,tl_link)
tl_port_LIBS = $(LIBS_$(1)) $(call macro_libs,tl_port) $(PNR_BUILD)/tl_link/abstract/tl_link_$(1).lib

# placement settings
tl_link_ROUTING_LAYERS := M2-M5
tl_port_ROUTING_LAYERS := M2-M7
tl_link_PLACE_DENSITY := 0.60
tl_port_PLACE_DENSITY := 0.70
tl_link_PLACE_ROUTABILITY := 0
tl_port_PLACE_ROUTABILITY := 0

# partial placement blockages for global placement: x1 y1 x2 y2 in um and the share of the
# sites in percent that the placer may fill
tl_link_PLACE_PARTIAL_BLOCKAGES := 158.0 1.08 166.968 59.4 50
tl_port_PLACE_PARTIAL_BLOCKAGES :=

# clock tree: macros whose clock pins hang on the register tree
tl_link_CTS_LEAF_MACROS := fakeram_256x64 fakeram7_256x34
tl_port_CTS_LEAF_MACROS := fakeregfile_128x64

# clock buffers farther than this many um from the mean of their loads are moved to it after
# the tree is built (0: none); the partition's transmit FIFO entries have registers on both
# sides of the tag and low window macros, and their branch points landed beyond the macros
tl_link_CTS_CLOCK_BUFFER_DISTANCE := 12
tl_port_CTS_CLOCK_BUFFER_DISTANCE := 0

# the cells of the tree stage's hold repair and of the global route stage's timing repair
# placed again, every other cell held, to this density (0: left beside their drivers)
tl_link_NEW_CELL_SPREAD := 0.6
tl_port_NEW_CELL_SPREAD := 0

# scan chains stitched again in clock leaf order after the tree
# In the partition's routed database of commit 6eeaee7, stitched by location only, hold at FF
# failed by up to 6.9 ps on 169 scan links between registers of different transmit FIFO
# entries, whose leaves are 30 ps apart; the top took its hold buffers from 5,034 to about
# 2,900 with it.
tl_link_SCAN_REORDER := 1
tl_port_SCAN_REORDER := 1

# a chain whose last register lies farther than this many um from its scan_out pin ends on
# the register nearest the pin instead (0: no limit); at the partition's global route with
# the east channel half free, a chain cut wholly from the receive registers ended 186 um from
# its pin, and the path to the pin, whose budget is 249 ps less the clock's lateness, failed
# by 71 ps at SS, where the chains that ended up to 144 um away had passed
tl_link_SCAN_TAIL_DISTANCE := 150
tl_port_SCAN_TAIL_DISTANCE := 0

# clock nets are routed on the layers that the tree was estimated on
tl_link_CLOCK_LAYERS := M4-M5
tl_port_CLOCK_LAYERS := M4-M7

# repair margins in ps, setup at SS and hold at FF
# Hold is repaired to no margin after the tree: most hold paths are scan links between
# neighbouring registers, and a 10 ps margin gave the partition 3,788 hold buffers against
# 1,513 and left its global route with overflow. An empty margin at global route leaves
# hold to the routed database.
tl_link_SETUP_MARGIN := 10
tl_port_SETUP_MARGIN := 10
tl_link_HOLD_MARGIN := 0
tl_port_HOLD_MARGIN := 0
tl_link_GRT_HOLD_MARGIN := 0
tl_port_GRT_HOLD_MARGIN := 0
# a second electrical repair after timing repair at global route; the partition was routed
# without it (its sign-off shows two slew pins, which its repair stage mends)
tl_link_GRT_FINAL_REPAIR_DESIGN := 0
tl_port_GRT_FINAL_REPAIR_DESIGN := 1
# nets of two pins whose ends lie farther apart than this many um get buffers at global route
# (0: none; flow/long_nets.tcl). The restitched chain 7 of the partition ends 150 um from its
# scan_out buffer, and that wire alone read 98.8 ps and held setup at -50.4 ps, since timing
# repair cannot split a net of two pins. Splitting every wire over 80 um by repair_design
# instead added 494 buffers on 426 nets, after which one clock branch of the transmit FIFO read
# 95 ps from one buffer to the next at FF and hold fell to -23.8 ps.
tl_link_GRT_SPLIT_LENGTH := 100
tl_port_GRT_SPLIT_LENGTH := 0

# slew, setup and hold repair on the routed database, taken into fill when FINAL_FROM is repair
# A hold margin of 5 ps gave the routed partition 956 hold buffers at 922 endpoints. The route
# of the changed nets after them stopped on pins without access (DRT-1231), and a route of
# every wire stopped falling at about 1,200 violations; a margin of 2 ps took 421 buffers and
# stopped on DRT-1231 too. Such routes are now run again with those pins' cells rerouted. Hold
# inside a block reads a few ps worse in flat timing than alone, so the partition keeps 4 ps.
# The partition's repair stage times a register that it moves to another leaf without its new clock
# wire: the tag macro's write data read +5 ps there and -5.5 ps once extracted, so it keeps 15 ps.
# The top's timing pass at 5 ps read +2.6 ps on its own estimate and -10.6 ps once every net was
# routed again and extracted (repair stage of commit 7567dde), so it keeps 15 ps too.
tl_link_REPAIR_SETUP_MARGIN := 15
tl_port_REPAIR_SETUP_MARGIN := 15
# From the routed databases of commit c7e793b, the endpoints near the timing pass's hold margin
# lost up to 2 ps between its estimate and the extracted route, so the partition keeps 5 ps
# for 3 ps at FF after the route.
tl_link_REPAIR_HOLD_MARGIN := 5
tl_port_REPAIR_HOLD_MARGIN := 5
# With the neighbours' nets too (REPAIR_REROUTE = neighbours), a margin of 4 ps gave 770 hold
# buffers and 8,631 nets to route again, and the incremental global route was still in its maze
# rounds after 30 minutes; the route of the changed nets alone is run again on DRT-1231.
# On the top, that route stopped on DRT-1231 in each of four attempts, each time on a pin of a
# cell that the pass had not touched, while a route of every signal net from the kept guides
# ended with no violation in 43 minutes (12 threads), so the top reroutes every signal net.
# On the partition of commit 7fb03a6 the timing pass's route of its 773 changed nets (320 hold
# buffers, 69 ahead of macro inputs) fell from 7,054 violations to 1,199 in eight iterations and
# stopped falling, nearly all of them among the link pins' registers, port buffers and hold
# buffers of the east edge, so the partition reroutes every signal net too.
tl_link_REPAIR_REROUTE := all
tl_port_REPAIR_REROUTE := all
# The partition takes the swaps too: its repair stage of commit 84af824 routed clean and ended
# with one setup miss at SS, scan_out[4] by 3.8 ps, on a chain's tail 94 um from the pin.
tl_link_FINAL_FROM := close
# threshold-voltage swaps on the routed repair database (flow/close.tcl), taken into fill when
# FINAL_FROM is close: the cells of setup paths under CLOSE_SETUP_MARGIN ps at SS, and the
# drivers of pins over CLOSE_SLEW_TARGET ps, go to slvt, in at most CLOSE_ROUNDS rounds, unless
# a hold path through the cell then falls under CLOSE_HOLD_MARGIN ps at FF. The stage times the
# routed, extracted database, whose wires a swap leaves as they are.
CLOSE_SETUP_MARGIN := 10
CLOSE_HOLD_MARGIN := 3
CLOSE_SLEW_TARGET := 300
CLOSE_ROUNDS := 3
# clock buffers farther than this many um from the mean of their loads are moved to it (0: none)
# On the routed partition at 12 um it moved 72 of the partition's clock buffers into the transmit FIFO's column beside
# the tag macro; with 770 hold buffers and 8,933 nets to route again, the incremental global
# route was still taking non-default rules off clock nets after 45 minutes, and was stopped;
# the partition now moves them at its tree stage (CTS_CLOCK_BUFFER_DISTANCE).
tl_link_REPAIR_CLOCK_BUFFER_DISTANCE := 0
tl_port_REPAIR_CLOCK_BUFFER_DISTANCE := 0
# a BUFx4 at each port that meets anything but a buffer (1), or none (0)
tl_link_REPAIR_PORT_BUFFERS := 1
tl_port_REPAIR_PORT_BUFFERS := 1
# clock buffers ahead of a macro on the register tree whose inputs miss setup while its outputs
# have slack, at most this many (0: none) (flow/repair_clock.tcl)
tl_link_REPAIR_MACRO_SKEW := 4
tl_port_REPAIR_MACRO_SKEW := 4
# registers of port paths whose clock arrives farther than this many ps from the mean join a
# leaf of the same gate nearer the mean (0: none); sign-off's limit is 5% of the period, 45.5 ps
tl_link_REPAIR_PORT_SKEW := 40
tl_port_REPAIR_PORT_SKEW := 40
# the farthest, in um, that such a register's new leaf driver may be; on the partition of commit
# 26654a5, twelve registers of one transmit FIFO entry joined a leaf 48 to 68 um away, whose new
# route crossed the window macros on M4 and kept 4 to 24 shorts through 20 iterations
tl_link_REPAIR_PORT_SKEW_DISTANCE := 25
tl_port_REPAIR_PORT_SKEW_DISTANCE := 25
# new cells of the timing pass within this many um of the east or west die edge move to that
# distance from it (0: none; flow/repair.tcl). The partition's channels beside its macros are
# 16.2 um of rows, and its hold buffers for the link pins' registers crowded the last 7 um of
# the east one; 10 um keeps them in the channel's west half.
tl_link_REPAIR_EDGE_CLEAR := 10
tl_port_REPAIR_EDGE_CLEAR := 0
# cells and buffers farther than this many um from the box of what they connect to are moved
# into it (0: none)
tl_link_REPAIR_STRANDED_DISTANCE := 0
tl_port_REPAIR_STRANDED_DISTANCE := 60
# a clock buffer of this cell at each partition clock pin (none: no buffer); on the top the tree
# builder hung two partition clock pins 142 um apart on one leaf (flow/repair_clock.tcl)
tl_link_REPAIR_BLOCK_CLOCK_BUFFER := none
tl_port_REPAIR_BLOCK_CLOCK_BUFFER := BUFx12_ASAP7_75t_L
# clock drivers whose clock pins exceed this many ps of slew at SS are sized up (0: none); the
# specification's 60 ps holds at TT, where the slews read about 0.8 to 0.87 times those at SS
tl_link_REPAIR_CLOCK_SLEW := 60
tl_port_REPAIR_CLOCK_SLEW := 60
# nets with at least this many loads on a path with under REPAIR_SPLIT_MARGIN ps of setup slack
# move their loads with slack behind a buffer (0: none); the partition meets setup at SS
tl_link_REPAIR_FANOUT_SPLIT := 0
tl_port_REPAIR_FANOUT_SPLIT := 8
tl_link_REPAIR_SPLIT_MARGIN := 20
tl_port_REPAIR_SPLIT_MARGIN := 20
# drivers of nets with a load over this many ps of slew at SS are sized up, under the 320 ps
# limit since the routes after the pass differ
tl_link_REPAIR_SLEW_TARGET := 300
tl_port_REPAIR_SLEW_TARGET := 300
# Macro inputs of CTS_LEAF_MACROS with less hold than this many ps at FF after the hold repair
# get a buffer ahead of the pin (0: none). The macros need 50 ps of hold, and their inputs lost
# the most between the timing pass's estimate and the extracted route at commit c7e793b: the
# tag macro's write data up to 11.9 ps (+12.4 to +0.4 ps, its clock 5.8 ps later behind the
# pass's clock buffer and a data net 2.8 fF lighter), and the top's register file inputs up to
# 5.7 ps (+5.9 to +1.5 ps at wdata_in[53]). On the pass's own estimate, a hold margin of 5 ps
# with 16 ps here gave the partition 426 buffers (74 more), and 10 ps the top 692 (194 more).
tl_link_REPAIR_MACRO_HOLD := 16
tl_port_REPAIR_MACRO_HOLD := 10

# global route capacity, layers given their own as: layer adjustment,
# and regions given their own as: layer x1 y1 x2 y2 adjustment
# M2 carries the pin access of every cell, and the partition's first global route filled it to 70
# to 95% in the core while M4 stood at 25 to 60%. Less of M2 for the global route moves the
# longer horizontal wires up to M4. The top's west strip is as dense, and takes the same.
tl_link_GRT_ADJUSTMENT := 0.12
tl_port_GRT_ADJUSTMENT := 0.25
tl_link_GRT_LAYER_ADJUSTMENTS := M2 0.30
tl_port_GRT_LAYER_ADJUSTMENTS := M2 0.30
tl_link_GRT_REGION_ADJUSTMENTS :=
tl_port_GRT_REGION_ADJUSTMENTS :=

# fill after routing, and the layout that the GDS takes for each cell
# each flavour's rows need its own fillers
FILL_CELLS := FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
KIT_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
tl_link_GDS := $(KIT_GDS)
tl_port_GDS = $(KIT_GDS) $(PNR_BUILD)/tl_link/final.gds
# the kit's fakeram and fakeregfile macros have no layout
GDS_ALLOW_EMPTY := fakeram.*|fakeregfile.*

# top-level settings of their own, which may replace those above
-include flow/pnr_tl_port.mk

# inputs from synthesis
tl_link_NETLIST ?= $(BUILD)/tl_link/synth.v
tl_port_NETLIST ?= $(BUILD)/tl_port/synth.v
tl_link_SDC ?= constraints/tl_link_func.sdc
tl_port_SDC ?= constraints/tl_port_func.sdc
SCAN_SWAP ?= flow/scan_swap.tcl
SCAN_STITCH ?= flow/scan_stitch.tcl

pnr_env = LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) OUT=$(PNR_BUILD)/$(1) \
	LEFS="$($(1)_LEFS)" LIBS="$(call $(1)_LIBS,$(or $(4),SS))" CORNER=$(or $(4),SS) SDC=$($(1)_SDC) \
	SCAN_SWAP=$(SCAN_SWAP) SCAN_STITCH=$(SCAN_STITCH) \
	ROUTING_LAYERS=$($(1)_ROUTING_LAYERS) CLOCK_LAYERS=$($(1)_CLOCK_LAYERS) PLACE_DENSITY=$($(1)_PLACE_DENSITY) \
	PLACE_ROUTABILITY=$($(1)_PLACE_ROUTABILITY) PLACE_PARTIAL_BLOCKAGES="$($(1)_PLACE_PARTIAL_BLOCKAGES)" \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	LIBS_SS="$(call $(1)_LIBS,SS)" LIBS_FF="$(call $(1)_LIBS,FF)" \
	CTS_LEAF_MACROS="$($(1)_CTS_LEAF_MACROS)" SCAN_REORDER="$($(1)_SCAN_REORDER)" SCAN_TAIL_DISTANCE=$($(1)_SCAN_TAIL_DISTANCE) \
	CTS_CLOCK_BUFFER_DISTANCE=$($(1)_CTS_CLOCK_BUFFER_DISTANCE) NEW_CELL_SPREAD=$($(1)_NEW_CELL_SPREAD) CTS_GATE_BALANCE="$($(1)_CTS_GATE_BALANCE)" \
	SDC_AFTER_PARASITICS="$($(1)_SDC_AFTER_PARASITICS)" \
	SETUP_MARGIN=$($(1)_SETUP_MARGIN) HOLD_MARGIN=$($(1)_HOLD_MARGIN) \
	GRT_HOLD_MARGIN="$($(1)_GRT_HOLD_MARGIN)" GRT_FINAL_REPAIR_DESIGN=$($(1)_GRT_FINAL_REPAIR_DESIGN) \
	GRT_SPLIT_LENGTH=$($(1)_GRT_SPLIT_LENGTH) \
	GRT_ADJUSTMENT=$($(1)_GRT_ADJUSTMENT) GRT_LAYER_ADJUSTMENTS="$($(1)_GRT_LAYER_ADJUSTMENTS)" \
	GRT_REGION_ADJUSTMENTS="$($(1)_GRT_REGION_ADJUSTMENTS)" \
	REPAIR_REROUTE=$($(1)_REPAIR_REROUTE) REPAIR_SETUP_MARGIN=$($(1)_REPAIR_SETUP_MARGIN) REPAIR_HOLD_MARGIN=$($(1)_REPAIR_HOLD_MARGIN) \
	REPAIR_CLOCK_BUFFER_DISTANCE=$($(1)_REPAIR_CLOCK_BUFFER_DISTANCE) REPAIR_STRANDED_DISTANCE=$($(1)_REPAIR_STRANDED_DISTANCE) \
	REPAIR_PORT_BUFFERS=$($(1)_REPAIR_PORT_BUFFERS) REPAIR_MACRO_SKEW=$($(1)_REPAIR_MACRO_SKEW) \
	REPAIR_PORT_SKEW=$($(1)_REPAIR_PORT_SKEW) REPAIR_PORT_SKEW_DISTANCE=$($(1)_REPAIR_PORT_SKEW_DISTANCE) \
	REPAIR_EDGE_CLEAR=$($(1)_REPAIR_EDGE_CLEAR) \
	FINAL_FROM=$($(1)_FINAL_FROM) \
	REPAIR_BLOCK_CLOCK_BUFFER=$($(1)_REPAIR_BLOCK_CLOCK_BUFFER) REPAIR_CLOCK_SLEW=$($(1)_REPAIR_CLOCK_SLEW) \
	REPAIR_FANOUT_SPLIT=$($(1)_REPAIR_FANOUT_SPLIT) REPAIR_SPLIT_MARGIN=$($(1)_REPAIR_SPLIT_MARGIN) \
	REPAIR_SLEW_TARGET=$($(1)_REPAIR_SLEW_TARGET) REPAIR_MACRO_HOLD=$($(1)_REPAIR_MACRO_HOLD) \
	CLOSE_SETUP_MARGIN=$(or $($(1)_CLOSE_SETUP_MARGIN),$(CLOSE_SETUP_MARGIN)) \
	CLOSE_HOLD_MARGIN=$(or $($(1)_CLOSE_HOLD_MARGIN),$(CLOSE_HOLD_MARGIN)) \
	CLOSE_SLEW_TARGET=$(or $($(1)_CLOSE_SLEW_TARGET),$(CLOSE_SLEW_TARGET)) \
	CLOSE_ROUNDS=$(or $($(1)_CLOSE_ROUNDS),$(CLOSE_ROUNDS)) \
	FILL_CELLS="$(FILL_CELLS)"
openroad_run = $(call pnr_env,$(1),,,$(4)) openroad -no_init -no_splash -exit \
	-threads $(THREADS) -log $(PNR_BUILD)/$(1)/$(2).log $(3)

.PHONY: FORCE
FORCE:

# A stage's digest holds the settings that its scripts read, besides its files, so that a
# changed margin or layer setting reruns it. The thread count is left out.
session_settings := CLOCK_LAYERS DONT_USE_CELLS ROUTING_LAYERS
floorplan_settings := LEFS
place_settings := DONT_USE_CELLS GRT_ADJUSTMENT GRT_REGION_ADJUSTMENTS PLACE_DENSITY \
	PLACE_PARTIAL_BLOCKAGES PLACE_ROUTABILITY ROUTING_LAYERS
cts_settings := $(session_settings) CTS_CLOCK_BUFFER_DISTANCE CTS_GATE_BALANCE CTS_LEAF_MACROS \
	HOLD_MARGIN NEW_CELL_SPREAD SCAN_REORDER SCAN_TAIL_DISTANCE SDC_AFTER_PARASITICS SETUP_MARGIN
grt_settings := $(session_settings) GRT_ADJUSTMENT GRT_FINAL_REPAIR_DESIGN GRT_HOLD_MARGIN \
	GRT_LAYER_ADJUSTMENTS GRT_SPLIT_LENGTH GRT_REGION_ADJUSTMENTS NEW_CELL_SPREAD SDC_AFTER_PARASITICS SETUP_MARGIN
repair_settings := $(session_settings) CTS_LEAF_MACROS REPAIR_BLOCK_CLOCK_BUFFER REPAIR_CLOCK_BUFFER_DISTANCE \
	REPAIR_CLOCK_SLEW REPAIR_EDGE_CLEAR REPAIR_FANOUT_SPLIT REPAIR_HOLD_MARGIN REPAIR_MACRO_HOLD REPAIR_MACRO_SKEW REPAIR_PORT_BUFFERS \
	REPAIR_PORT_SKEW REPAIR_PORT_SKEW_DISTANCE REPAIR_REROUTE REPAIR_SETUP_MARGIN REPAIR_SLEW_TARGET REPAIR_SPLIT_MARGIN REPAIR_STRANDED_DISTANCE
close_settings := $(session_settings) CLOSE_HOLD_MARGIN CLOSE_ROUNDS CLOSE_SETUP_MARGIN CLOSE_SLEW_TARGET
final_settings := FILL_CELLS FINAL_FROM
# a level's own value of each setting named, or the global one
stage_settings = $(foreach name,$(2),$(name)=$(or $($(1)_$(name)),$($(name))))
# These digests are remade on every run (FORCE), since a setting has no date to compare.
digest_settings = @mkdir -p $(@D); { sha256sum $(filter-out FORCE,$^); printf '%s\n' '$(call stage_settings,$*,$($(1)_settings))'; } \
	| sha256sum > $@.new; cmp -s $@.new $@ && rm $@.new || mv $@.new $@

.PHONY: place tl_link-floorplan tl_link-pdn tl_link-place tl_link-abstract \
	tl_port-floorplan tl_port-pdn tl_port-place check-floorplan check-floorplan-fails \
	$(foreach level,tl_link tl_port,$(addprefix $(level)-,cts grt route repair close final gds))
tl_link-floorplan: $(PNR_BUILD)/tl_link/floorplan.odb
tl_link-pdn: $(PNR_BUILD)/tl_link/pdn.odb
tl_link-place: $(PNR_BUILD)/tl_link/place.odb $(PNR_BUILD)/tl_link/place.png
$(foreach level,tl_link tl_port,$(level)-cts): %-cts: $(PNR_BUILD)/%/cts.odb
$(foreach level,tl_link tl_port,$(level)-grt): %-grt: $(PNR_BUILD)/%/grt.odb
$(foreach level,tl_link tl_port,$(level)-route): %-route: $(PNR_BUILD)/%/route.odb
$(foreach level,tl_link tl_port,$(level)-repair): %-repair: $(PNR_BUILD)/%/repair.odb
$(foreach level,tl_link tl_port,$(level)-close): %-close: $(PNR_BUILD)/%/close.odb
$(foreach level,tl_link tl_port,$(level)-final): %-final: $(PNR_BUILD)/%/final.odb $(PNR_BUILD)/%/route.png
$(foreach level,tl_link tl_port,$(level)-gds): %-gds: $(PNR_BUILD)/%/final.gds
tl_link-abstract: $(foreach corner,SS TT FF,$(PNR_BUILD)/tl_link/abstract/tl_link_$(corner).lib)
tl_port-floorplan: $(PNR_BUILD)/tl_port/floorplan.odb
tl_port-pdn: $(PNR_BUILD)/tl_port/pdn.odb
tl_port-place: $(PNR_BUILD)/tl_port/place.odb $(PNR_BUILD)/tl_port/place.png
place: tl_link-place tl_port-place

.SECONDEXPANSION:

# floorplan: outline, macros, pins, rows and taps, then the scan flop swap
# each stage reruns when the digest of its inputs changes, not their dates
$(PNR_BUILD)/%/floorplan.digest: $$(%_NETLIST) $$(%_SDC) flow/floorplan_%.tcl $(SCAN_SWAP) FORCE
	$(call digest_settings,floorplan)

# the top digests the partition's LEF only; its Liberty views are read by every stage, and new
# ones rerun the top from its repair stage (flow/pnr_tl_port.mk)
$(PNR_BUILD)/tl_port/floorplan.digest: $(PNR_BUILD)/tl_link/abstract/tl_link.lef \
	| $(foreach corner,SS FF,$(PNR_BUILD)/tl_link/abstract/tl_link_$(corner).lib)

$(PNR_BUILD)/%/floorplan.odb: $(PNR_BUILD)/%/floorplan.digest
	mkdir -p $(@D)
	NETLIST=$($*_NETLIST) $(call openroad_run,$*,floorplan,flow/floorplan_$*.tcl)

# power grid
$(PNR_BUILD)/%/pdn.digest: $(PNR_BUILD)/%/floorplan.odb flow/pdn_%.tcl
	$(digest)

$(PNR_BUILD)/%/pdn.odb: $(PNR_BUILD)/%/pdn.digest
	$(call openroad_run,$*,pdn,flow/pdn_$*.tcl)

# placement, scan stitch and timing at the slow corner
$(PNR_BUILD)/%/place.digest: $(PNR_BUILD)/%/pdn.odb flow/place.tcl $(SCAN_STITCH) FORCE
	$(call digest_settings,place)

$(PNR_BUILD)/%/place.odb: $(PNR_BUILD)/%/place.digest
	$(call openroad_run,$*,place,flow/place.tcl)

$(PNR_BUILD)/%/place.png: $(PNR_BUILD)/%/place.odb flow/picture.py
	$(PYTHON_EXE) flow/picture.py $(PNR_BUILD)/$*/place.def $@ $($*_LEFS)

# clock tree, with setup and hold repair at both corners
$(PNR_BUILD)/%/cts.digest: $(PNR_BUILD)/%/place.odb flow/cts.tcl flow/session.tcl $$(%_SDC) \
	$$(if $$(filter 1,$$($$*_SCAN_REORDER)),flow/scan_reorder.tcl) FORCE
	$(call digest_settings,cts)

$(PNR_BUILD)/%/cts.odb: $(PNR_BUILD)/%/cts.digest
	$(call openroad_run,$*,cts,flow/cts.tcl)

# global route, stopping on overflow, and repair on its parasitics
$(PNR_BUILD)/%/grt.digest: $(PNR_BUILD)/%/cts.odb flow/global_route.tcl flow/long_nets.tcl \
	flow/session.tcl FORCE
	$(call digest_settings,grt)

$(PNR_BUILD)/%/grt.odb: $(PNR_BUILD)/%/grt.digest
	$(call openroad_run,$*,grt,flow/global_route.tcl)

# detailed route
$(PNR_BUILD)/%/route.digest: $(PNR_BUILD)/%/grt.odb flow/route.tcl
	$(digest)

$(PNR_BUILD)/%/route.odb: $(PNR_BUILD)/%/route.digest
	$(call openroad_run,$*,route,flow/route.tcl)

# parasitics of the routed database, then the repair stage's two passes, each routed and extracted:
# clock (cells moved, port buffers, port registers to other leaves, slew buffers) and then
# timing (macro clock buffers, sizing, hold), in flow/repair.tcl
$(PNR_BUILD)/%/route.spef: $(PNR_BUILD)/%/route.odb flow/extract.tcl
	STAGE=route $(call openroad_run,$*,extract,flow/extract.tcl)

$(PNR_BUILD)/%/clock.spef: $(PNR_BUILD)/%/clock.odb flow/extract.tcl
	STAGE=clock $(call openroad_run,$*,extract_clock,flow/extract.tcl)

# The route of a pass runs in sessions of its own. One that stops on a pin without an access
# point (DRT-1231) is run again from the edited database with every net of that pin's cell
# routed again, up to four times. The pins that the pass before named (argument 4) are in the
# list from the start: both passes on the partition stopped on the same pin.
define repair_pass
REPAIR_PASS=$(2) $(call openroad_run,$(1),$(3),flow/repair.tcl)
rm -f $(PNR_BUILD)/$(1)/$(3)_retry_pins.txt
$(if $(4),[ ! -s $(4) ] || cp $(4) $(PNR_BUILD)/$(1)/$(3)_retry_pins.txt)
for attempt in 1 2 3 4; do \
  REPAIR_NAME=$(3) REPAIR_RETRY_PINS=$(PNR_BUILD)/$(1)/$(3)_retry_pins.txt \
    $(call openroad_run,$(1),$(3)_route_$$attempt,flow/repair_route.tcl) && exit 0; \
  grep -q '^\[ERROR DRT-1231\]' $(PNR_BUILD)/$(1)/$(3)_route_$$attempt.log || exit 1; \
  sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' \
    $(PNR_BUILD)/$(1)/$(3)_route_$$attempt.log >> $(PNR_BUILD)/$(1)/$(3)_retry_pins.txt; \
done; echo "$(3) route: DRT-1231 in each of four attempts"; exit 1
endef

repair_files := flow/repair.tcl flow/repair_clock.tcl flow/repair_stranded.tcl flow/repair_route.tcl flow/session.tcl \
	flow/net_routes.tcl
$(PNR_BUILD)/%/clock.digest: $(PNR_BUILD)/%/route.odb $(PNR_BUILD)/%/route.spef $(repair_files) FORCE
	$(call digest_settings,repair)

$(PNR_BUILD)/%/clock.odb: $(PNR_BUILD)/%/clock.digest
	$(call repair_pass,$*,clock,clock)

$(PNR_BUILD)/%/repair.digest: $(PNR_BUILD)/%/clock.odb $(PNR_BUILD)/%/clock.spef $(repair_files) FORCE
	$(call digest_settings,repair)

$(PNR_BUILD)/%/repair.odb: $(PNR_BUILD)/%/repair.digest
	$(call repair_pass,$*,timing,repair,$(PNR_BUILD)/$*/clock_retry_pins.txt)

# slvt swaps on the routed, extracted repair database
$(PNR_BUILD)/%/close.digest: $(PNR_BUILD)/%/repair.odb flow/close.tcl flow/close_apply.tcl flow/repair_clock.tcl \
		flow/session.tcl FORCE
	$(call digest_settings,close)

$(PNR_BUILD)/%/close.odb: $(PNR_BUILD)/%/close.digest
	$(call openroad_run,$*,close,flow/close.tcl)
	$(call openroad_run,$*,close_apply,flow/close_apply.tcl)

# fill, the final database, DEF and netlist, and extracted parasitics
$(PNR_BUILD)/%/final.digest: $(PNR_BUILD)/%/$$($$*_FINAL_FROM).odb flow/final.tcl FORCE
	$(call digest_settings,final)

$(PNR_BUILD)/%/final.odb: $(PNR_BUILD)/%/final.digest
	$(if $(ABSTRACT_CHECK_$*),ABSTRACT_CHECK="$(ABSTRACT_CHECK_$*)" \
		$(call openroad_run,$*,abstract_check,flow/abstract_check.tcl))
	$(call openroad_run,$*,final,flow/final.tcl)

$(PNR_BUILD)/%/route.png: $(PNR_BUILD)/%/final.odb flow/picture.py
	$(PYTHON_EXE) flow/picture.py $(PNR_BUILD)/$*/final.def $@ $($*_LEFS)

$(PNR_BUILD)/%/final.gds: $(PNR_BUILD)/%/final.odb flow/gds.py $$(%_GDS)
	$(PYTHON_EXE) flow/gds.py $(PNR_BUILD)/$*/final.def $@ --tech $(KLAYOUT_TECH) \
		--lef $($*_LEFS) --gds $($*_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)'

# partition views for the top, one session a corner; the slow one writes the LEF too
$(PNR_BUILD)/tl_link/abstract/views.digest: $(PNR_BUILD)/tl_link/final.odb flow/abstract.tcl
	$(digest)

$(PNR_BUILD)/tl_link/abstract/tl_link_%.lib: $(PNR_BUILD)/tl_link/abstract/views.digest
	mkdir -p $(@D)
	$(call openroad_run,tl_link,abstract_$*,flow/abstract.tcl,$*)

$(PNR_BUILD)/tl_link/abstract/tl_link.lef: $(PNR_BUILD)/tl_link/abstract/tl_link_SS.lib
	test -f $@

# floorplan and scan targets of the placed levels
check-floorplan: $(PNR_BUILD)/tl_link/place.odb $(PNR_BUILD)/tl_port/place.odb
	openroad -python -no_init -no_splash -exit flow/check_floorplan.py tl_link $(PNR_BUILD)/tl_link
	openroad -python -no_init -no_splash -exit flow/check_floorplan.py tl_port $(PNR_BUILD)/tl_port

# the check must fail on a partition with a window macro turned R270, a link pin moved west and
# the scan input of one flop left open, and name each
DAMAGED := $(PNR_BUILD)/pnr_work/damaged
check-floorplan-fails: $(PNR_BUILD)/tl_link/place.odb
	mkdir -p $(DAMAGED)
	echo 'read_db $<' > $(DAMAGED)/damage.tcl
	echo 'set macro [[ord::get_db_block] findInst u_window.u_tag.u_macro]' >> $(DAMAGED)/damage.tcl
	echo '$$macro setPlacementStatus PLACED' >> $(DAMAGED)/damage.tcl
	echo '$$macro setOrient R270' >> $(DAMAGED)/damage.tcl
	echo 'place_pin -pin_name lnk_tx_valid -layer M4 -location {0.096 20.004} -pin_size {0.192 0.024}' \
		>> $(DAMAGED)/damage.tcl
	echo 'set flop [[ord::get_db_block] findInst u_ring_node.ring_out_sof]' >> $(DAMAGED)/damage.tcl
	echo '[$$flop findITerm SI] disconnect' >> $(DAMAGED)/damage.tcl
	echo 'write_db $(DAMAGED)/place.odb' >> $(DAMAGED)/damage.tcl
	openroad -no_init -no_splash -exit $(DAMAGED)/damage.tcl
	if openroad -python -no_init -no_splash -exit flow/check_floorplan.py tl_link $(PNR_BUILD)/tl_link \
		$(DAMAGED)/place.odb > $(DAMAGED)/check.log; then exit 1; fi
	grep -q 'FAIL u_window.u_tag.u_macro is R270' $(DAMAGED)/check.log
	grep -q 'FAIL pin lnk_tx_valid is not on the east edge' $(DAMAGED)/check.log
	grep -q 'FAIL chain 9 of .* does not end at scan_out' $(DAMAGED)/check.log
