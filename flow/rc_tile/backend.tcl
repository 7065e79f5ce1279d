# rc_tile settings from the clock tree on

# Analysis corners
set analysis_corners {SS FF}

# Clock tree
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_cluster_size 40
set clock_cluster_diameter 60
# The top's own tree takes 300 ps of the 595 ps block limit, and the tile keeps 250 ps of the
# rest at SS, from its clk pin to any register.
set max_insertion 250
# Clock gates split by place (flow/gate_split.tcl): none. Splitting the delay line's stage
# gates into eight copies of 44 bits each, {{line1_gate.gate line2_gate.gate line3_gate.gate}
# {line1_ line2_ line3_} 44}, took the delay line's hold buffers after the tree from 284 to 84,
# but added 94 clock buffers and 21 gates, and the tile's cells and area rose (runs, Hold and
# repair buffers by cause).
set gate_split {}

# Repair
# Hold is repaired to 8 ps beyond the SDC's uncertainty, because hold inside the tile reads 4 to
# 6 ps worse in flat timing at the top, and sign-off's port budgets at FF start up to 6 ps
# earlier than in this two-corner flow.
set hold_margin 8
set cts_setup_margin 10
# The kit's HBnxp67 delay cells give the most hold delay for their area, but the kit's settings
# bar every *xp* cell. With BUFx2 alone, hold repair took 1,749 buffers in release 1.0, two or
# three to an endpoint (runs, Hold and repair buffers by cause).
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Scan order
# After the tree, each chain runs from its latest leaf clock net to its earliest at FF
# (flow/scan_order.tcl). A shift path from QN to SI between equal clocks has about 13 ps of hold
# slack at FF (27 ps clock to QN, less the SI hold time of 6 ps and the 8 ps uncertainty), and
# hold repair asks for 8 or 6 ps of it, so leaf nets within 3 ps of each other count as level.
set scan_order_tolerance 3

# Routing
set route_adjustment 0.25
set route_setup_margin 5
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Final views
set physical_cells {TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_*}

# ECO
set hold_buffer BUFx2_ASAP7_75t_L
