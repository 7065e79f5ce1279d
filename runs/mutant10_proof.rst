Mutant 10 of the top, equivalence proof
=======================================

Mutant 10 inverts ``u_bus.u_col4.sel_q[1]`` at the enable of tile p1 s4's
configuration port gate (``u_tile_p1_s4.configuration.port_gate.gate``, pin
ENA). The port registers of that tile (``write_q``, ``address_q`` and
``data_q``) then load at every edge where the tile is not selected and hold
at the edge where it is. The top's bench never catches it.

Why it is hidden in functional mode
-----------------------------------

The controller drives the bus address and data from its own copy of the
access, and the copy loads only while the controller is idle. The select
pulse starts at least one edge after the copy loads, and the copy cannot
change during the pulse, so every bus stage carries the same address and
data in the cycle before the select as in the cycle of the select. The
mutant therefore holds exactly the word that the RTL would load. Every use
of the port registers is qualified by ``select_q``, which the mutant leaves
alone, so the values loaded at other edges are never read.

This holds only while ``test_mode`` is low. That pin also opens every word
gate of the tile, and the words then load ``data_q`` whatever the select.

Proof
-----

The proof compares the RTL configuration block of tile p1 s4 with a mutated
copy, both fed by one shared controller and configuration bus. The rest of
the top sees the block only through its outputs, and every other input of
the scope is left free, so equal outputs in every cycle mean that the whole
top is equivalent. The bus return chain takes the read data of the RTL copy,
which equals that of the mutant until the first difference.

.. list-table::
   :header-rows: 1

   * - Part of the miter
     - Contents
   * - Shared
     - ``rc_config_ctrl``, ``rc_config_bus`` (eight columns and the east end),
       the tile's three reset copies sampled from its pin as in ``rc_tile``
   * - Compared
     - ``rc_tile_config`` and its mutant, on ``tile_sel[12]`` and the column 4
       write, address and data
   * - Free inputs
     - AXI side of the controller, pipe valids, resets of the controller,
       occupancy counters, bus columns, bus end and tile, read data of the
       other fifteen tiles and both final combiners
   * - Checked
     - all 357 output bits of both blocks (``cfg_rdata`` and every
       configuration output) equal at every step once reset is done

The mutation is applied by Yosys (``mutate -mode inv`` on the enable of
``port_gate``) to a separate copy of the module, so ``rtl/`` is read as
committed. The kit's clock gates are latch based, so the proof runs with
``multiclock on`` on the simulation models of the kit cells, and the engine
is ``abc pdr``, which gives an unbounded result. Three assumptions are made.

* The clock toggles at every step of the solver.
* Every reset of the scope is asserted for the first three clock edges.
  After that all resets are free, so later core resets are covered.
* ``test_mode`` is low. It is a scan pin and is tied low in functional mode
  and in the bench.

The two copies of the compared block start from unrelated states. The proof
says nothing about cycles before the first reset.

``make prove-mutant10`` runs the proof and fails unless it passes.
``MUTANT10_TASK`` selects one of two checks that must fail, which shows that
the miter sees a real difference.

.. list-table::
   :header-rows: 1

   * - Task
     - Change at the port gate enable
     - Result
     - Wall time
   * - ``mutant10``
     - inverted (mutant 10)
     - PASS, property proved
     - 56 to 69 s
   * - ``stuck_enable``
     - stuck at 0
     - FAIL at step 33, a write to word 2 of p1 s4 and its read-back
     - 17 to 26 s
   * - ``scan_mode``
     - inverted, ``test_mode`` free
     - FAIL at step 9, a ``test_mode`` pulse after reset
     - 6 to 7 s

Each run uses one thread, and the times cover three runs of each task. The
passing run ends with these lines::

   engine_0: Property proved.  Time =    66.41 sec
   summary: engine_0 (abc pdr) returned PASS
   DONE (PASS, rc=0)

Scan mode
---------

With ``test_mode`` free the mutant can be seen from the ports. We showed it
by simulating the top's mutated netlist of the last draw in a scratch
testbench, with ``scan_en`` low and no pixels. That testbench is not kept.

#. Write ``0xa5a50001`` to byte address ``0x604`` (p1 s4, ALPHA_INPUT).
#. Write ``0x5a5a0002`` to byte address ``0x204`` (p0 s4, ALPHA_INPUT). The
   data passes column 4, and the mutant's ``data_q`` takes it.
#. Twenty clock cycles later, raise ``test_mode`` for one clock cycle.
#. Twenty clock cycles later, read ``0x604``.

.. list-table::
   :header-rows: 1

   * - Run
     - Read of ``0x604``
   * - RTL, with the pulse
     - ``a5a50001``
   * - Mutant 10, with the pulse
     - ``5a5a0002``
   * - Mutant 10, without the pulse
     - ``a5a50001``

The bench ties ``test_mode`` low, so none of its runs can reach this case.
In functional mode mutant 10 is equivalent to the RTL and is listed as
such rather than as a miss of the bench.

Not covered
-----------

The proof works on the RTL with the kit's simulation models, not on the
netlist of the draw. Only the scan sequence above was run on that netlist.
Behaviour before the first reset and with ``test_mode`` high is outside the
proof.
