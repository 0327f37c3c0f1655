TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME = clackamas_lde
export DESIGN_NICKNAME = clackamas_lde
export PLATFORM = asap7

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(TOP_ROOT)/rtl/common/sync_2ff.sv \
                       $(TOP_ROOT)/rtl/common/clock_gate.sv \
                       $(TOP_ROOT)/rtl/common/hist_sram.sv \
                       $(TOP_ROOT)/rtl/common/map_sram.sv \
                       $(sort $(wildcard $(TOP_ROOT)/rtl/strip/*.sv)) \
                       $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(TOP_ROOT)/constraints/clackamas_lde/func.sdc
export SYNTH_BLACKBOXES = lde_strip
export ASAP7_USE_VT = LVT
export CORNER = WC
export ABC_AREA = 0
# as in the partition, full adders are left to abc and the generic synthesis
# skips its quick abc pass. The stock adder map's half adders also stopped
# hold repair (ODB-1200 on a second output pin).
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# macros, with the partition abstract written by its own flow
STRIP_LEF ?= $(TOP_ROOT)/build/lde_strip/lde_strip.lef
export ADDITIONAL_LEFS = $(PLATFORM_LIB)/lef/fakeram_256x64.lef $(STRIP_LEF)
# the regfile view only lets the partition RTL elaborate around its black box
export ADDITIONAL_LIBS = $(PLATFORM_LIB)/lib/NLDM/fakeram_256x64.lib \
                        $(PLATFORM_LIB)/lib/NLDM/fakeregfile_128x64.lib

# floorplan
export TOP_COLUMN_WIDTH = 17.28
export TOP_CHANNEL_WIDTH = 11.232
export TOP_CHANNEL_MAX = 12.0
export TOP_BOTTOM_MIN = 49.0
export TOP_PARTITION_PATTERN = u_strip*
export TOP_PARTITION_ORIENT = R0

# gathered cells: the left column, each strip's stations in the channel on
# its left (%d is the strip, strip 0 in the column), and the read-data
# return stations in the bottom strip
export TOP_COLUMN_CELLS = u_pix_input.* u_cfg_port.* u_reset.* u_reg_control.*
export TOP_STATION_CELLS = u_pix_station%d.* u_reg_station%d.*
export TOP_RETURN_CELLS = u_reg_return*
# distance (um, 8 rows) by which an area stops short of an edge that it
# shares with another area's rows
export TOP_GATHER_MARGIN_UM = 2.16

# sram order along the bottom edge from the keep-out to the right edge, with
# each orientation chosen so that the pin edges of a pair face one channel
export TOP_SRAM_PLAN = *u_raw_map* MY *u_filter_state* R0 *u_buffer0* MY *u_buffer1* R0
export TOP_SRAM_CHANNELS = 20.0 0.0 15.0
export TOP_SRAM_RIGHT_GAP = 15.12

# display pll keep-out, centred on the bottom edge
export TOP_PLL_SIZE = 40.0 30.0
export TOP_PLL_HALO = 5.0
export TOP_PLL_BLOCKED_LAYERS = M1 M2 M3 M4 M5 M6 M7

# power grid
export TOP_M5_PITCH = 5.376
export TOP_M8_PITCH = 8.64
export TOP_M8_OFFSET = 2.16
export TOP_M8_WIDTH = 2.0
export TOP_M9_PITCH = 10.8
export TOP_M9_WIDTH = 1.6

# scan, per clock port: first chain on the scan ports and chain count
export TOP_SCAN_PLAN = clk 16 4 cfg_clk 20 1
export TOP_SCAN_SYNC_FIRST = *stage1*

# spare cells: the mix of one cluster, clusters spread along the left column,
# the bottom strip and the right margin, two more beside the registers of
# each unit named, how far (um) a cluster may move from its point, and the
# distance (um) within which every register finds a cluster. No spare may
# stand in a channel, so the pipeline stations there have a reach of their
# own, the channel's length.
export TOP_SPARE_MIX = INVx1 2 NAND2x1 2 NOR2x1 2 AOI21x1 1 OAI21x1 1 AOI22x1 1 OAI22x1 1 XNOR2x1 1 BUFx4f 1 HB2xp67 2 SDFHx1 1
export TOP_SPARE_TIE = TIELOx1
export TOP_SPARE_FLAVOUR = L
export TOP_SPARE_PLAN = column 3 bottom 12 right 2
export TOP_SPARE_DENSE = u_reg_control.* 2 u_output.* 2
export TOP_SPARE_CLUSTERS = 21
export TOP_SPARE_SEARCH = 12
export TOP_SPARE_HALO = 2.16
export TOP_SPARE_REACH = 50
export TOP_SPARE_CHANNEL_REACH = 110

# placement
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export TOP_OVER_PARTITION_LAYERS = M6 M7
export PLACE_DENSITY = 0.55
# ps of setup kept in hand for legalization and the clock tree
export TOP_SETUP_MARGIN = 20
export TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*
# a flip-flop's output inverter further away than this (um) goes beside it
export TOP_OUTPUT_INVERTER_UM = 20

# clock tree, and the repair after it and after global routing (ps)
export TOP_CTS_ROOT = BUFx12f_ASAP7_75t_L
export TOP_CTS_BUFFERS = BUFx12f_ASAP7_75t_L
export TOP_CTS_ARGS =
# clock trunk under the partitions (um above the die edge), its repeater
# step (um) and the bins of the bottom strip that get a tap each
export TOP_CLOCK_TRUNK_Y = 46.0
export TOP_CLOCK_TRUNK_STEP_UM = 50
export TOP_CLOCK_BOTTOM_BINS = 6
# leaf nets are split where their registers lie further apart than this (um),
# and leaf buffers further than the next from their registers' centre are moved
export TOP_LEAF_SPLIT_UM = 20
export TOP_LEAF_GATHER_UM = 10
# slew (ps) over which the flow lists clock pins, the kit's limit at TT,
# which the tree also meets at SS. A clock net of this many loads or more
# whose slowest pin passes the split slew at SS on the placement estimate is
# split in two, 5 ps under the limit for the routed wires.
export TOP_CLOCK_SLEW_PS = 60
export TOP_CLOCK_SPLIT_PS = 55
export TOP_CLOCK_SPLIT_LOADS = 3
# a clock gate over that slew becomes this cell
export TOP_CLOCK_GATE_STRONG = ICGx4
# delay cell and its delay at SS for balancing the register groups
export TOP_BALANCE_CELL = BUFx2_ASAP7_75t_L
export TOP_BALANCE_STEP_PS = 16
# lead (ps at SS) of the input port registers and of the SRAMs over the
# other register groups. With 64 ps for the port registers, their earliest
# one stood 50.9 ps before the registers' mean at sign-off (run
# validation_1), over the 50 ps port skew limit; 48 ps put it 18 ps nearer
# at global routing (trial top_lead48) for 14 more hold cells.
export TOP_PORT_CLOCK_LEAD_PS = 48
# The port registers' advance is cut so that advanced and other port
# registers stay this far (ps at SS, placement estimate) from the port
# registers' mean arrival. Sign-off holds them to 50 ps, and routing, repair
# and the derates take the rest.
export TOP_PORT_SKEW_BUDGET_PS = 20
export TOP_SRAM_CLOCK_LEAD_PS = 64
export TOP_HOLD_MARGIN = 15
# The I/O and scan paths see the derate on about 500 ps of clock latency, so
# hold repair needs more buffers than the default fifth of the cell count.
export TOP_HOLD_BUFFER_PERCENT = 40
# Hold repair alone may use the kit's hold cells. One whose output slew at SS
# passes 200 ps (the 320 ps limit over the growth of 1.6 that the reroute of
# the routed database gave) becomes the buffer named here.
export TOP_HOLD_CELLS = HB*xp67_ASAP7_75t_*
export TOP_HOLD_BUFFER = BUFx2
export TOP_HOLD_CELL_SLEW_PS = 200
# buffers too weak for the partition crossings, left out of slew repair
export TOP_REPAIR_DONT_USE = BUFx2_* BUFx3_*
# setup and hold margin (ps) and slew margin (%) of the repair on the routed
# database
export TOP_ECO_SETUP_MARGIN = 10
# Hold margin (ps) of the routed-database stage for classes not listed, and
# by class of the hold record: the target of 10 ps and the largest loss that
# the stage's reroute gave an endpoint of the class that it did not repair
# (run closing_2, endpoints from 0 to 30 ps before the stage). The target
# leaves a metal-only ECO, which can add no hold cell, the goal of 5 ps
# over the 5.0 ps that release 1.2's reroute took from endpoints it did not
# touch.
export TOP_ECO_HOLD_MARGIN = 17
export TOP_ECO_HOLD_MARGINS = {scan shift, within a region} 16 {functional, within a region} 19 {from input ports} 13 {into srams} 13 {functional, between regions} 13 {scan shift, off the trunk} 12 {into partitions} 12 {from partitions} 11 {functional, off the trunk} 11
# the constraints' hold uncertainty, which the margins by class are added to
export TOP_HOLD_UNCERTAINTY_PS = 8
# Endpoints up to this many ps above the widest margin get their class's
# margin in the repair, since the repair's own hold cells speed up other
# endpoints of the nets that they split (11.4 ps at most in trial
# top_lead48, on a register output that lost a 41 um scan branch)
export TOP_ECO_HOLD_MARGIN_WINDOW_PS = 30
export TOP_ECO_SLEW_MARGIN = 20
# hold slack (ps at FF) within which endpoints are compared before and after
# the stage
export TOP_ECO_SHIFT_WINDOW_PS = 60
# Drivers of nets spanning this many um are sized so that their slew stays
# under the library's limit (ps at SS) after growing by this factor in the
# reroute of the routed database.
export TOP_ECO_LONG_NET_UM = 40
export TOP_ECO_REROUTE_SLEW_GROWTH = 1.6
export TOP_SLEW_LIMIT_PS = 320
# delay estimates for choosing each partition's clock tap: its own buffer,
# and a leg of wire per square um. The four tap wires of trial top_spares_1
# (78 to 110 um) took 0.0015 to 0.0023 ps per square um at SS.
export TOP_PARTITION_BUFFER_PS = 20
export TOP_PARTITION_WIRE_PS_UM2 = 0.002
# longest leg (um) of the wire from a partition's clock tap, the clock
# wire's repeater step, under the 92 um between two channels
export TOP_PARTITION_TAP_UM = 60
# longest clock wire (um) before a repeater
export TOP_CLOCK_WIRE_UM = 60

# routing, M1 left to the cells' pins and rails
export TOP_SIGNAL_LAYERS = M2-M7
export TOP_CLOCK_LAYERS = M4-M7
export TOP_GRT_ADJUSTMENT = 0.25
# capacity kept back on the layers over the partitions
export TOP_GRT_CROSSING_ADJUSTMENT = 0.0

# fill
export TOP_FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
