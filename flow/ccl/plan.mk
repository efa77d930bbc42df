# outline: core 308.88 x 154.44 um (5720 sites, 572 rows) with a 2.16 um margin,
# for 13,100 um2 of cells after global routing (10,965 um2 synthesized, grown by
# 1.195 as in the frozen RTL's run) and 12,640 um2 of macros at 54%
export CCL_CORE_AREA = 2.16 2.16 311.04 156.60
export CCL_DIE_AREA = 0 0 313.20 158.76

# utilization of cells, taps and macros over the core, in percent
export CCL_UTILIZATION_TARGET = 54

# macros: rows are cut this far around every macro, and pin edges face channels
export CCL_MACRO_KEEPOUT = 2
export CCL_LINE_CHANNEL = 12
export CCL_TABLE_CHANNEL = 15

# pin edges, with the span along each edge in um from the core origin
export CCL_PINS_WEST = s_mask_*
export CCL_PINS_WEST_SPAN = 4 128
export CCL_PINS_EAST = m_desc_*
export CCL_PINS_EAST_SPAN = 92 150
export CCL_PINS_SOUTH = ring_*
export CCL_PINS_SOUTH_SPAN = 4 126
export CCL_PINS_NORTH = clk rst_n test_mode scan_en scan_in* scan_out*
export CCL_PINS_NORTH_SPAN = 94 304

# layers
export CCL_PIN_LAYER_HORIZONTAL = M4
export CCL_PIN_LAYER_VERTICAL = M5
export CCL_SUPPLY_PIN_LAYER = M7
export CCL_TOP_ROUTING_LAYER = M7
