AXI reset during a handshake
============================

The slave's flops reset synchronously, from the two-stage ``aresetn``
synchronizer, so they keep running for two to three ``aclk`` edges after
``aresetn`` falls.
Before commit ceb5bd6 the accept states committed the access at the edge
after the readies rose without looking at the valids, and the address and
data registers loaded from the lines at that edge.
A master in reset drops its valids, so a write whose handshake the reset had
cut off still reached the core, with whatever address and data the lines
carried then.
``s_axi_bvalid`` and ``s_axi_rvalid`` were plain flops and stayed high for up
to three edges of ``aresetn``.

The mend commits and loads only where the handshake completes, with
``s_axi_awvalid`` and ``s_axi_wvalid`` (or ``s_axi_arvalid``) still high, and
otherwise goes back to idle, and ANDs both response valids with ``aresetn``.
The path from ``aresetn`` to the two outputs is bounded at 1886 ps with the
940 ps output budget in both modes of the top's SDC.

Bench runs
----------

The top bench is the lock's.
Its master moves the address and data lines to the neighbouring word when it
drops its valids in reset, fails a write whose AW and W handshakes never
completed if any word changed, and checks both response valids at every
``aclk`` edge of ``aresetn``.
Each row is ``signoff run signoff/boarfish_rc.toml --only bench`` on the
RTL named, the middle one a scratch copy that was never committed.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Slave RTL
     - ``test=axi_reset,seed=10,aclk_phase_ps=120``
   * - before the mend (98fb03b)
     - BENCH FAIL ``BVALID or RVALID high at aclk edge 2684 while aresetn
       is low``
   * - response valids ANDed with ``aresetn`` only
     - BENCH FAIL ``read of 204: b2459062, expected 64d3b296``, the
       neighbouring word overwritten with the moved lines
   * - mend (ceb5bd6)
     - BENCH PASS, and the other 11 runs pass

With the mend, coverage is 98.99% of lines and 98.66% of branches, and the
mutant draw catches 29 of 30 and 19 of 20 (runs, Mutants at both levels).
The new control survivor, mutant 106, re-issues the previous access; the top
bench cannot see it, and the slave's unit bench (``make
check-axi-slave``), which fails on the RTL before the mend and on that
mutant, is in CI.

Layout
------

The change is in the top only.
The top was laid out again from RTL by the make flow with the rest of
release 1.1, and gave SIGNOFF PASS with the release bars, with flat timing
and the other own checks passing (runs, Release 1.1 runs, Builds with the
AXI slave's mend).
Its crossings check passes with the new bound from ``aresetn`` to
``s_axi_bvalid`` and ``s_axi_rvalid``, whose two exceptions sign-off counts
among the top's 34.
