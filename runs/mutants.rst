Mutants at both levels
======================

``signoff run --only mutants`` draws 30 mutants over all modules and 20 in
control logic from the RTL of each level and runs the level's bench on each.
The top's draw includes the tile RTL, because every tile instance is part of
the top's design, so most of its mutants sit inside one of the sixteen tiles.

.. list-table::
   :header-rows: 1

   * - Level and bench
     - All modules
     - Control logic
     - Survivors
   * - ``rc_tile``, eight runs
     - 29 of 30
     - 20 of 20
     - one, in the sum path (``rc_tile.v``, ``select[14]``)
   * - ``rc_tile``, with ``test=sums``
     - 30 of 30
     - 20 of 20
     - none
   * - ``boarfish_rc``, first bench
     - 19 of 30
     - 19 of 20
     - eleven in tile arithmetic, the final combiner's invert, a bus select
       and the slave's read abort
   * - ``boarfish_rc``, with stress rounds
     - 28 of 30
     - 20 of 20
     - mutants 0 and 10, below
   * - ``boarfish_rc``, with the carry case and window edges (release run)
     - 29 of 30
     - 20 of 20
     - mutant 10, proved equivalent with ``test_mode`` low
   * - ``boarfish_rc``, with the AXI slave's reset mend (commit ceb5bd6)
     - 29 of 30
     - 19 of 20
     - mutant 11 of the new draw, which is mutant 10 below, and control
       mutant 106, below

The tile's survivor changed a low bit of the CD term added into the sum when
the CD dot product or the mux picks another term.
It shows only when the exact sum lies within a few units of a rounding
boundary, so the new run ``test=sums`` drives every dot and mux combination
at x2 and x4 scale, where the boundaries are 256 and 128 units apart.

At the top the first bench loaded few configurations, so most tile
arithmetic in most instances was never stressed.
The stress rounds give every tile its own configuration and route chosen
results to the final combiner, where a one-step error in any stage shows.
The core-reset read sweep now reads a non-zero word before each cut read,
which catches the slave's read abort inverted.

Two mutants survived the stress rounds at the top.

* Mutant 0 drops one carry-save bit in the B lane of the sum path of tile p0
  s7 (``rc_tile_compress.v``, bit 2 of the third sum's first compressor).
  It lowers the exact sum by 8 units of 2^-18 only when that bit sees a sum
  of 1, a product carry of 1 and a CD carry of 0, and the rounded result then
  moves only next to a rounding boundary.
  The carry case, at the end of both overlap runs, sets stage 7 of both pipes
  to write ``tex0 x tex1 + tex2 x tex3`` at x8 into color0, which the final
  combiner passes out, and sends 32 pixels a pipe whose every lane sits on
  such a boundary with that carry pattern.
  The generator picks them with a copy of the multiplier's and compressor's
  carry-save rows, and the expected outputs come from the model.
  In the release run ``test=overlap,seed=4`` catches it
  (``rgba 486d8e2e, expected 486e8e2e``), and the other overlap run carries
  the same pixels.
* Mutant 10 inverts ``u_bus.u_col4.sel_q[1]`` at the enable of tile p1 s4's
  configuration port gate.
  ``make prove-mutant10`` proves with SBY (``abc pdr``, unbounded) that no
  output of that tile's configuration block differs in any cycle after
  reset while ``test_mode`` is low, and the rest of the top sees the block
  only through those outputs (runs, Mutant 10 of the top).
  With ``test_mode`` raised for one cycle the mutant shows in a read-back.
  The specification leaves the configuration undefined after a test until
  both resets, so no bench run checks that case, and the mutant stays a
  survivor of the draw.

The AXI slave's reset mend changed the RTL and so the draw.
Control mutant 106 holds at 0 the accept states' test for valids that the
master dropped (``rc_axi_slave.v``, ``~write_taken & ~read_taken``), so an
access cut off by an AXI reset before its handshake sends the slave's
previous access to the core again.
In the top bench's AXI reset sweep that previous access is a read, or a
write of the word's own value, so the repeat changes nothing that the bench
sees, and the bench is the lock's.
The slave's unit bench (``make check-axi-slave``, in CI) checks every
request that reaches the core against the accesses that the master
transferred, and fails on the mutant, built from a scratch copy::

   AXI SLAVE FAIL access_req rose for a write of 5a3c001d to 01c that the master did not transfer at 728939 ps

It fails on the slave before the mend too, on a read that the master had
dropped (``access_req rose for a read of 3e1 that the master did not
transfer``), and passes on the committed RTL.
Mutant 106 stays a survivor of the top's draw.

Which arithmetic mutants are caught at the top depends on the random rounds:
while the generator was tuned, six mutants were each caught by some seeds
and missed by others. The committed seeds catch all of them.

Overlap window edges
--------------------

The overlap runs used to send their pixels well inside the 16-cycle window,
so a window of 17 to 20 cycles passed as well.
Both overlap runs now hold a write behind traffic on the other pipe, stop
the traffic, and send one pixel on each pipe at 0, 1, 16 and 17 edges after
the edge ``E`` at which the write issues, which is one pipe latency and one
cycle after the last held pixel.
The pixels at ``E + 1`` and ``E + 16`` must set STATUS bit 0, those at ``E``
and ``E + 17`` must not, and every output is checked against the model.
The pixels at ``E`` and ``E + 17`` are ones whose outputs differ between the
old and the new configuration, so a pixel that takes the wrong one shows.
The bench keeps its twelve runs, and in the release run they took 9.7 s of
simulation on the RTL together (sign-off's ``rtl_simulation_s``).

To see the runs fail, the bench was built by hand with Verilator on a
scratch copy of the RTL with the window one cycle wider, and once one cycle
narrower, and never on the committed RTL::

   -  localparam [4:0] OVERLAP_CYCLES = 5'd16;
   +  localparam [4:0] OVERLAP_CYCLES = 5'd17;

.. list-table::
   :header-rows: 1

   * - RTL
     - ``test=overlap,seed=4``
     - ``test=overlap,seed=5,aclk_phase_ps=900``
   * - window 16 (committed)
     - BENCH PASS
     - BENCH PASS
   * - window 17
     - BENCH FAIL, pixel 17 cycles after the write on both pipes:
       ``STATUS 00000101, expected 00000100``
     - BENCH FAIL, the same two pixels
   * - window 15
     - BENCH FAIL, pixel 16 cycles after the write on both pipes:
       ``STATUS 00000100, expected 00000101``
     - not run
