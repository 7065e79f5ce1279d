Scan chain descriptions
=======================

``make scan-chains`` writes ``build/checks/scan_chains/<level>.scan`` from
each level's final netlist, and ``make handoff`` copies it into the level's
hand-off folder.
For every chain the file gives its ``scan_in`` and ``scan_out`` pins, clock,
length and whether it inverts, and then its flops in shift order, each with
the output pin that feeds the chain and whether that pin carries the shifted
bit inverted.
The top's file lists the tile flops of chains 0 to 63 by their full path.
A file begins::

   design rc_tile
   netlist build/rc_tile/7_eco.v sha256 48f535df0f47...
   chains 4
   flops 2601

   chain 0
   scan_in scan_in[0]
   scan_out scan_out[0]
   clock clk
   length 650
   inverts no
   flop   1 cfg_rdata[21]_reg QN 1
   flop   2 cfg_rdata[20]_reg QN 0

``make check-scan-tile`` and ``make check-scan-top`` run the scan shift
simulation against that file.
It first compares the file with the chains it traces in the netlist, then
builds an Icarus bench from the file, shifts a random pattern through every
chain, and after every shift compares each listed flop's output with the bit
the file's order and polarity predict.
The ``scan_out`` pins are checked as before.
In the release run the top's check compared 15,601,767 flop states over 671
shifts and the tile's 890,517 over 667, none wrong.

To see the check fail, flops 200 and 350 of tile chain 2 were swapped in a
copy of the release run's ``rc_tile.scan``::

   < flop 200 line2_regs[289]_reg QN 0
   > flop 200 line3_regs[279]_reg QN 0
   < flop 350 line3_regs[279]_reg QN 0
   > flop 350 line2_regs[289]_reg QN 0

``scripts/scan_shift_sim rc_tile --final-only --chains COPY`` then exits 1::

   mismatch chain 2 flop 200 line3_regs[279]_reg after shift 200: QN x, expected 1
   mismatch chain 2 flop 350 line2_regs[289]_reg after shift 200: QN 1, expected x
    chain  clock  flops  inverts  states  wrong  bits
        2    clk    650       no  222625    592    16
   scan_shift_sim: chain 2: flop 200 is line3_regs[279]_reg, the netlist has line2_regs[289]_reg
   scan_shift_sim: chain 2: flop 350 is line2_regs[289]_reg, the netlist has line3_regs[279]_reg
   scan_shift_sim: chain 2: 592 flop states differ from the description
   scan_shift_sim: FAIL (rc_tile)

A swap in top chain 66 (flops 100 and 400) failed the same way on the same
netlists, with 888 flop states wrong, and a copy with a flop renamed and
another deleted failed on the unknown flop, the missing one and the length.
The bench drives ``clk`` and ``aclk`` from one clock, so a wrong clock in the
file is caught only by the comparison with the netlist.
