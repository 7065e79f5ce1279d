Tile timing views
=================

``flow/tile_views.tcl`` writes the tile's Liberty model at SS, TT and FF from
the routed tile after its ECO (``7_eco.odb``), one corner a session.
The top's flow and its sign-off time the tiles through these models.

Models without wires
--------------------

While the hand-off target was being written, a model written with the SPEF
read back in the same session came out far slower than the one in
``build/rc_tile/views``.
The views script extracted the routed tile and went straight to
``write_timing_model``, but the timer uses extracted parasitics only once
they are read as SPEF.
In that session 22,563 drivers had no parasitics at all, against 41 with the
SPEF read, so every arc in the models was timed without wires.

We compared the first entry of each table (smallest slew and load) at SS,
model with wires less model without:

=============================== ================ ====================
Arc                             Pins             Difference (ps)
=============================== ================ ====================
clock to output                 ``rs_out_regs``  +37.4 to +75.8
clock to output                 ``rs_out_valid`` +77.4
clock to output                 ``cfg_rdata``    +24.8 to +36.3
setup                           ``rs_in_regs``   +19.0 to +117.3
hold                            ``cfg_addr``     +22.2 to +25.5
hold                            ``cfg_wdata``    +5.7 to +23.4
clock tree path, max and min    ``clk``          +28.4 and +28.1
=============================== ================ ====================

The clock tree path with wires is 236.6 ps, which matches the 236.7 ps that the
tile's ECO stage reports.
The configuration inputs now need up to 25 ps more hold at the top, and the
register-set paths between tiles have less setup slack than the top's flow
saw.

Fix
---

The script now writes the extraction as SPEF and reads it back before the
model is written.
The views were written again, and the top is built again from synthesis on
them (Top level routing).
Everything of the top up to the first detailed route, and the sign-off
figures of the first top runs, were made with the models without wires.
