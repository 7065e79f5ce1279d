Design review
=============

The plan was reviewed twice against the requirements, by working concrete
cases through it.
Each row below gives the failing case, its severity, the fix (or why there is
none) and the bench run or flow run that covers it.
A third table lists the gaps of the top's bench that were found after the
block was routed, with the runs that close them.
Bench runs are named as ``level test=NAME``; they are listed in the
design files under ``designs/`` and run by ``signoff run --only bench``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - One pixel followed by an empty slot. If the valid flop sits behind the
       gate that the slot's valid bit closes, it keeps its 1 and the pixel is
       copied into every later slot. ``outN_valid`` never falls, the
       occupancy counters never reach zero and configuration writes wait
       for ever. A reset behind a closed gate cannot clear it either.
     - serious
     - Valid flops are never gated and have a synchronous reset. Data and
       tag flops are gated by the incoming valid bit. Configuration
       registers, which need a reset, have the reset ORed into their gate's
       enable.
     - ``rc_tile test=bubbles``, ``rc_tile test=reset``,
       ``boarfish_rc test=bubbles``, ``boarfish_rc test=both_resets``;
       gate-level runs from random starts at sign-off
   * - D2
     - A reset of one clock domain breaks the handshake: an AXI reset while
       the core holds a write for idle pipes; a core reset just after it
       acknowledged a read; a slave that accepts an access in the cycles
       between the core entering reset and the slave hearing of it.
     - serious
     - The core copies address and data when it first sees the request,
       drops an access whose request falls before its acknowledge, and
       holds read data in a register with no reset. The slave sees
       ``rst_n`` through its own synchronizer; the core's reset is deeper by
       a derived margin (specification, Core reset), and the slave waits
       for the acknowledge low and the core out of reset after either reset.
     - ``boarfish_rc test=core_reset``, ``boarfish_rc test=axi_reset``,
       ``boarfish_rc test=both_resets``
   * - D3
     - A 7-cycle tile carries 2,751 delay-line flops, so eight tiles and the
       strips make a block of 593 to 649 um, not about 560 um at 4:1.
     - serious
     - The tile latency is 4, which cuts the delay line to four registers
       of the register set. A fifth stage needs a placed timing report.
     - first synthesis count and placed tile timing (runs, Sizing and first
       placement); ``scripts/check_floorplan.tcl`` in CI
   * - D4
     - Stage budgets of 780 ps miss by 15 to 40 ps inside a tile and 65 to
       90 ps across a tile boundary, once the scan flop's clock to output
       and setup and the derate on unshared clock paths are counted.
     - minor
     - About 750 ps of logic inside a tile and about 700 ps on paths that
       start in another tile or the top. The tile's input delay reserves
       243 ps of the cycle on ``rs_in_*``.
     - placed timing at SS with OCV at each level (runs); flat timing across
       the hierarchy at sign-off
   * - D5
     - The locked cell ceilings are twice the estimates, so a tile of
       55,000 cells would pass the size check.
     - minor
     - Not adopted. The ceiling guards against a synthesis gone wrong. The
       outline, utilization and 4:1 checks catch an oversized tile first.
     - ``make check-cell-total`` against the corrected plan (specification,
       Main sizes and margins) in the target table (README)
   * - D6
     - One step of ``SPARE_REGS`` adds about 120 um2 to a tile; fixed
       before the outline, it would push utilization from 58% to about
       60.5%.
     - minor
     - ``SPARE_REGS`` is set from the first synthesis, and the outline is
       derived from the placed area afterwards.
     - sizing record (runs); tile utilization in
       ``scripts/check_floorplan.tcl``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Reset reaches the tiles through a register tree. If the input port
       registers and occupancy counters leave reset before tile 0, a pixel
       accepted in between is counted, then cleared by tile 0's reset. The
       counter stays at 1 and every later configuration write waits until
       the next reset.
     - serious
     - The input port registers and occupancy counters are one stage deeper
       in the tree, so their last reset edge is one cycle after every tile
       and final combiner. The specification gives the first edge at which
       a pixel is accepted (edge 12 after ``rst_n`` rises).
     - ``boarfish_rc test=core_reset``, which keeps a pixel on both pipes
       in every cycle through a reset of minimum length and checks that the
       pixels sampled up to edge 11 are lost and the one at edge 12
       arrives; ``boarfish_rc test=core_sweep``
   * - R2
     - An AXI reset during a write. If the slave's address and data
       registers are reset while the core samples them, the core can copy
       a half-changed word and write it to a wrong register.
     - serious
     - The slave's address, data and direction registers have no reset and
       load only at an edge where the access's handshake completes, with the
       master's valids still high, so an access cut off by the reset before
       its handshake loads nothing and is never issued. The core drops an
       access whose request falls before its acknowledge, and a write is
       issued in the cycle in which it is acknowledged, so it takes effect
       whole or not at all. ``aresetn`` holds ``s_axi_bvalid`` and
       ``s_axi_rvalid`` low while it is low.
     - ``boarfish_rc test=axi_reset``, which resets ``aclk`` in every cycle
       of a read and of a write crossing. Its master moves the address and
       data lines to the neighbouring word and new data when it drops its
       valids in reset. It reads back the addressed word and two
       neighbours, checks that a write whose AW and W handshakes never
       completed changed nothing, and checks ``s_axi_bvalid`` and
       ``s_axi_rvalid`` low at every ``aclk`` edge while ``aresetn`` is
       low
   * - R3
     - Two results of one portion name the same register. Depending on the
       write-back logic the register gets AB, CD or their OR, and tests
       with distinct destinations never show the difference.
     - minor
     - Fixed priority: the later of AB, CD and the sum or mux wins, for RGB
       and alpha separately.
     - ``rc_tile test=destinations``, every pair of equal destinations in
       both portions
   * - R4
     - The mux select could be read as a configuration bit, or as the
       spare0 alpha written by the stage itself. Model, RTL and driver must
       agree, and a shared wrong reading passes every bit-exact test.
     - minor
     - The mux takes CD when the spare0 alpha entering the stage is 256 or
       more, and AB otherwise.
     - ``rc_tile test=destinations``, spare0 alpha at 255, 256, 511, -1 and
       -512, with and without the stage writing spare0

Bench gaps
----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The overlap runs sent their pixels well inside the overlap window, so
       an RTL whose window was 17 to 20 cycles long passed the bench as one
       of 16 did.
     - minor
     - Both overlap runs hold a write behind traffic on the other pipe and
       send one pixel on each pipe at 0, 1, 16 and 17 edges after the write
       issues, checking STATUS bit 0 and the outputs against the model.
       A copy of the RTL with the window at 17 fails at the 17-edge pixels,
       and one at 15 at the 16-edge pixels.
     - ``boarfish_rc test=overlap``, seeds 4 and 5
   * - B2
     - A dropped carry-save bit in the sum path of one tile (top mutant 0)
       changes the result only next to a rounding boundary, and no pixel of
       the bench reached one with that carry pattern.
     - minor
     - A carry case in the overlap runs routes stage 7's sum of products to
       the outputs with pixels chosen on such boundaries.
     - ``boarfish_rc test=overlap``, seeds 4 and 5; the top's ``mutants``
       check
   * - B3
     - An inverted select at one tile's configuration port gate (top mutant
       10) loads the port registers at the wrong edges, and no bench run
       shows it.
     - minor
     - None in the RTL. A formal proof shows that no output differs while
       ``test_mode`` is low. It shows only after a ``test_mode`` pulse,
       which the specification follows with a reset.
     - ``make prove-mutant10`` in CI (runs, Mutant 10 of the top)
