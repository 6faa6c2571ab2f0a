# Flow settings of the small-outline derivative, read after flow/flow.mk: make CONFIG=small TARGET
# The level's sources, synthesized afresh with the release settings on a die a tenth smaller. Only the
# outline and the settings that follow from it differ from flow/flow.mk; the specification's
# section "Small-outline derivative" derives each of them.

BUILD = build/small
SYNTH_NETLIST = $(BUILD)/synth/$(DESIGN).synth.v


# floorplan
# A die of 2,285 um, the largest square under the 5,223,000 um2 goal. The pad ring keeps its depth
# (seal ring offset, bond pad and pad cell: 320 um a side), and the gap to the core drops from 50 to
# 40 um: the core ring takes 4 + 10 + 4 + 10 = 28 um of it and 12 um stay clear of the pad cells.
# So a core of 1,564.8 by 1,564.92 um (3,260 sites by 414 rows).
DIE_SIDE = 2285
CORE_WIDTH = 1564.8
CORE_HEIGHT = 1564.92
IO_CORE_GAP = 40
# The SRAMs keep 40 um on their pin edges and the column ends, and 20 um on their pinless short sides.
MACRO_SIDE_HALO = 20
# The rows beside the columns fill first (79% and 82% at global route with the level's 120 um between
# the columns, against 25% in the channels and the gap), so the gap gives 20 um to each side: setup at
# slow went from -0.244 to -0.009 ns at global route (runs/small_trials.rst).
COLUMN_GAP = 80

# placement
# The placer's movable share of the free area (GPL-0019) is 73.2%, against 62.7% on the level, and
# the target density must stay above it.
PLACE_DENSITY = 0.80

# detailed route and the last repair on eight threads, pinned so that the routes repeat exactly
ROUTE_THREADS = 8

# GDS
# With 5 um the front-end fill left GatPoly at 14.91% of the smaller die (GFil.g asks 15%) and Activ at
# 36.55% (AFil.g asks 35%), so the first passes' GatPoly column is 0.5 um wider and Activ's narrower.
FILL_GATPOLY_WIDTH = 5.5

# sign-off and the own checks on this configuration's database
SIGNOFF = signoff run signoff/$(DESIGN)_small.toml
SIGNOFF_OUT = build/signoff/$(DESIGN)_small
SIGNOFF_EARLY_OUT = build/signoff/small_early
# The rtl check failed in the whole run and passed alone on the same database, as on the level
# (runs/small_1.rst), so its stand-in runs beside the whole run here too.
SIGNOFF_BESIDE = signoff-run rtl-standin
RTL_STANDIN_NAME = $(DESIGN)_small
SCAN_SIM_FINAL = build/scan_sim_small
PAD_MAP_RST = doc/pad_map_small.rst
PAD_MAP_TITLE = Pad map of the small-outline derivative
FLOORPLAN_CHECK = flow/flow.mk flow/small.mk --outline small
FLOORPLAN_CHECK_OTHER = flow/flow.mk flow/small.mk --outline release
