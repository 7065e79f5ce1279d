Boarfish-RC specification
=========================

Boarfish-RC is the register combiner of one raster cluster of a desktop GPU.
It takes two pixels a cycle from the texture unit, runs each one through eight
general combiner stages and a final combiner, and hands RGBA and the pixel tag
to the ROP a fixed 37 cycles later.
There is no back-pressure, so every pipeline register advances on every core
clock.
The block is built on ASAP7 in two levels: the stage tile ``rc_tile``, hardened
once and placed sixteen times, and the top level ``boarfish_rc``, which holds
the tiles, the input port registers, the two final combiners, the
configuration controller and the AXI4-Lite slave.

Pipe 0 runs through the north row of tiles and pipe 1 through the south row,
west to east.
Tile ``k`` of a pipe is general combiner stage ``k``.


RTL freeze
----------

The RTL is frozen at commit a21cf7e, the last commit that changes ``rtl/``.
Coverage and mutants pass at both levels on it.
From there on an RTL change needs a reason from a report, a review finding
or a failing test, named in its commit message.

Data formats
------------

General stages work on 10-bit two's complement numbers with 9 fraction bits.
A component ``c`` in the range -512 to 511 stands for ``c / 512``, so the range
is -1.0 to 1 - 2^-9.
Every register holds four components packed as below, in pixel inputs, in the
register set and in constant registers of the tiles.

======== ========= ===========
Bits     Component Notes
======== ========= ===========
[9:0]    R
[19:10]  G
[29:20]  B
[39:30]  A         alpha
======== ========= ===========

The final combiner works in unsigned numbers with 8 fraction bits.
A value ``u`` in 0 to 255 stands for ``u / 256``.
Inside the final combiner the inverted inputs can reach 1.0, which is 256.


Register set
------------

A pixel travels from tile to tile as a register set of
``33 + 40 x (7 + SPARE_REGS)`` bits.
``SPARE_REGS`` is set once, in ``rtl/rc_params.vh``, and may be 1 to 4.
It was planned at 2 (393 bits) and set to 1 (353 bits) after the first
synthesis, which brings the block nearest its planned size (runs, Sizing).
The number of registers is ``NREGS = 7 + SPARE_REGS``.

===== ======== =========================================================
Index Name     Loaded at the input port register from
===== ======== =========================================================
0     color0   ``inN_color0`` (primary color)
1     color1   ``inN_color1`` (secondary color)
2     tex0     ``inN_tex0``
3     tex1     ``inN_tex1``
4     tex2     ``inN_tex2``
5     tex3     ``inN_tex3``
6     fog      ``inN_fog`` (the fog factor is its alpha)
7     spare0   zero
8     spare1   zero, present when ``SPARE_REGS`` is 2 or more
9     spare2   zero, present when ``SPARE_REGS`` is 3 or more
10    spare3   zero, present when ``SPARE_REGS`` is 4
===== ======== =========================================================

On the bus, register ``k`` occupies ``regs[40k+39:40k]``.
The tag is 32 bits that the block carries unchanged from input to output.


General combiner stage
----------------------

Each tile is one general combiner stage for one pixel.
It computes an RGB portion and an alpha portion side by side, each from four
operands A, B, C and D, and writes up to three results of each portion back
into the register set.
All arithmetic is exact until the single rounding of each written result.

Operand select
~~~~~~~~~~~~~~

Each of the eight operands has a 4-bit source, a component bit and a 3-bit
mapping.
Source codes are the same for every value of ``SPARE_REGS``.

========== ====================================================
Source     Value
========== ====================================================
0 to 10    register of that index; an index of NREGS or more reads zero
11         zero
12         the tile's constant 0
13         the tile's constant 1
14, 15     zero
========== ====================================================

For an RGB operand, component 0 takes R, G and B of the source, and component 1
takes its A, replicated to all three lanes.
For an alpha operand, component 0 takes A and component 1 takes B.

Input mapping
~~~~~~~~~~~~~

Each selected component ``c`` is mapped to an 11-bit signed value ``m``, again
with 9 fraction bits.
The extra integer bit is needed because invert and negate reach +1.0 (512).

======= ================= ===========================
Mapping Name              ``m``
======= ================= ===========================
0       clamp             ``max(c, 0)``
1       invert            ``512 - max(c, 0)``
2       expand-normal     ``2 max(c, 0) - 512``
3       half-bias         ``max(c, 0) - 256``
4       signed identity   ``c``
5       negate            ``-c``
6, 7    signed identity   ``c``
======= ================= ===========================

Products, sums and mux
~~~~~~~~~~~~~~~~~~~~~~

Products are exact with 18 fraction bits.
For the RGB portion, in each lane ``i`` of R, G and B, ``ab_i = A_i B_i`` and
``cd_i = C_i D_i``.
With the AB dot flag set, every lane of AB carries ``ab_R + ab_G + ab_B``;
otherwise lane ``i`` carries ``ab_i``.
The CD dot flag does the same for CD.
The alpha portion has no dot products: ``AB = A B`` and ``CD = C D``.

The third result of a portion is the sum or the mux.
With the mux flag clear it is ``AB + CD``, exact.
With the mux flag set it is CD when the alpha of spare0 (register 7), as it
enters the stage, is 256 or more (0.5 or more), and AB otherwise.
A negative spare0 alpha therefore selects AB.
The RGB and alpha portions have their own mux flags and use the same select.

Scale, bias, rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each portion has a 2-bit scale and a bias bit, applied to AB, CD and the
sum or mux alike:
``y = (x - 0.5 bias) x scale``, with scale 1, 2, 4 or 0.5 for codes 0, 1, 2
and 3.
``y`` is still exact, with 19 fraction bits.
It is rounded once to 9 fraction bits, to nearest with ties toward plus
infinity, and saturated to -512 to 511.
In integers, with ``X`` the exact value in units of 2^-18 and ``Z`` the
scaled value in units of 2^-19::

    Y = X - bias * 2^17
    Z = Y * 2, 4, 8 or 1      (scale 1, 2, 4 or 0.5)
    r = floor((Z + 2^9) / 2^10)
    result = min(max(r, -512), 511)

For example 0.25 x 0.5 with scale 1 gives ``X = 32768``, ``Z = 65536`` and a
result of 64.
A product of -1 by -1 gives ``X = 262144`` and saturates to 511.

Write-back
~~~~~~~~~~

Each portion has three 4-bit destinations, for AB, CD and the sum or mux.
Destination ``k`` below NREGS writes the portion's result into register ``k``
(R, G and B for the RGB portion, A for the alpha portion).
A destination of NREGS or more discards the result; software uses 15.
When two results of one portion name the same register, the later one in the
order AB, CD, sum or mux wins, so the sum or mux has the highest priority.
The RGB and alpha portions are resolved separately, so one register can take
its RGB from one result and its alpha from another.
Registers that are not written leave the stage unchanged, and so do the valid
bit and the tag.

A stage whose enable bit is clear passes the register set through unchanged,
with the same latency as an enabled stage.

Latency and pipeline
~~~~~~~~~~~~~~~~~~~~

The tile latency is 4 cycles, the same for every pixel and every
configuration.
A register set sampled on ``rs_in_*`` at clock edge ``n`` leaves on
``rs_out_*`` after edge ``n + 3`` and is sampled by the next tile at edge
``n + 4``.

===== ================================================================ ========
Stage Work                                                             Register
===== ================================================================ ========
1     operand select and input mapping; spare0 alpha compare for mux   R1
2     the eight signed Booth products, kept as carry-save pairs        R2
3     compressor trees for AB, CD and the sum, with the bias and the   R3
      rounding offset added in; carry-propagate add of the low 14 bits
4     carry-propagate add of the high bits, scale window, saturation,  R4
      sum or mux, write-back
===== ================================================================ ========

Invert and negate leave stage 1 as a one's complement and a flag, and the
multiplier adds the missing 1, so stage 1 holds no incrementer.
A full carry-propagate add in stage 3 did not fit the cycle, so it is split
between stages 3 and 4.
The stage enable travels with the pixel, so a pixel is either computed or
passed through as a whole.

R4 drives the ``rs_out_*`` pins directly.
The register set is carried beside the arithmetic in a delay line of three
registers, and R4 is loaded either with the written-back set or, in a disabled
stage, with the delayed set.

Clock gating and data hold
~~~~~~~~~~~~~~~~~~~~~~~~~~

Valid flops are never clock-gated and have a synchronous reset.
The arithmetic registers of stages 1 to 3 are gated by the valid bit entering
them and the stage enable.
The delay-line and R4 data and tag flops are gated by the valid bit entering
them, so ``rs_out_tag`` and ``rs_out_regs`` hold the last valid pixel's values
while ``rs_out_valid`` is low.
Data and tag flops have no reset: after a reset they are unknown until the
first pixel leaves.
Where a gate feeds flops that need a reset, the reset is ORed into its enable.


Tile configuration
------------------

The tile holds nine 32-bit configuration words and reads back each one.
All fields reset to zero, so a tile leaves reset disabled.

==== ====== ============ ==================================================
Word Offset Name         Fields
==== ====== ============ ==================================================
0    0x00   RGB_INPUT    operand A in [7:0], B in [15:8], C in [23:16], D in [31:24]
1    0x04   ALPHA_INPUT  operand A in [7:0], B in [15:8], C in [23:16], D in [31:24]
2    0x08   RGB_OUTPUT   AB destination [3:0], CD destination [7:4], sum destination [11:8],
                         AB dot [12], CD dot [13], mux [14], scale [17:16], bias [18]
3    0x0C   ALPHA_OUTPUT AB destination [3:0], CD destination [7:4], sum destination [11:8],
                         mux [14], scale [17:16], bias [18]
4    0x10   CONST0_RG    constant 0 R in [9:0], G in [25:16]
5    0x14   CONST0_BA    constant 0 B in [9:0], A in [25:16]
6    0x18   CONST1_RG    constant 1 R in [9:0], G in [25:16]
7    0x1C   CONST1_BA    constant 1 B in [9:0], A in [25:16]
8    0x20   CONTROL      stage enable [0]
==== ====== ============ ==================================================

Each operand byte holds the source in [3:0], the component in [4] and the
mapping in [7:5].

The tile's configuration port is registered at the pins.
A word is written at the second clock edge after a cycle with ``cfg_sel`` and
``cfg_write`` high, and takes effect for every pixel that enters stage 1 after
that edge.
A read in cycle ``t`` (``cfg_sel`` high, ``cfg_write`` low) returns the word on
``cfg_rdata`` in cycle ``t + 2`` for one cycle.
``cfg_rdata`` is zero in every other cycle, so the top can OR the read data of
many tiles.
A read and a write of the same word in consecutive cycles see each other in
that order.
A tile applies a write at once, whatever pixels are in flight, so those pixels
see a mix of the old and new configuration.
At the top level the configuration controller prevents this.


Final combiner
--------------

Each pipe ends in a final combiner that computes

    RGB = A B + (1 - A) C + D,    alpha = G

in unsigned 8-bit arithmetic, with the product E F and the specular sum as
extra sources.
Its latency is 4 cycles, and the last register drives the ``outN_*`` pins.

Sources
~~~~~~~

Each of the inputs A to G has a 4-bit source, a component bit and an invert
bit.

========== ====================================================
Source     Value
========== ====================================================
0 to 10    register of that index, converted; NREGS or more reads zero
11         E F (not for E, F and G, which read zero)
12         the final combiner's constant 0
13         the final combiner's constant 1
14         specular sum (not for E, F and G, which read zero)
15         zero
========== ====================================================

A register component ``c`` converts to ``u = min(max(c, 0), 511) >> 1``.
The constants are 8-bit RGBA values (R in [7:0], G in [15:8], B in [23:16],
A in [31:24]).
For A to F, component 0 takes R, G and B and component 1 takes alpha
replicated.
For G, component 0 takes alpha and component 1 takes B.

E F is ``min((E_i F_i + 128) >> 8, 255)`` in each lane, with E and F mapped as
below.
The specular sum is ``min(u(spare0)_i + u(color1)_i, 255)`` in each lane.
The alpha of both extra sources is zero.

Mapping and result
~~~~~~~~~~~~~~~~~~

The invert bit clear gives ``m = u`` and set gives ``m = 256 - u``.
In each lane of R, G and B::

    S = A B + (256 - A) C + 256 D
    out = min((S + 128) >> 8, 255)

and the output alpha is ``min(G, 255)``.
Rounding is to nearest with ties up, once per result.

Registers
~~~~~~~~~

======= ============== ======================================================
Offset  Name           Fields
======= ============== ======================================================
0x00    FC_INPUT_ABCD  input A in [7:0], B in [15:8], C in [23:16], D in [31:24]
0x04    FC_INPUT_EFG   input E in [7:0], F in [15:8], G in [23:16]
0x08    FC_CONST0      R [7:0], G [15:8], B [23:16], A [31:24]
0x0C    FC_CONST1      R [7:0], G [15:8], B [23:16], A [31:24]
======= ============== ======================================================

Each input byte holds the source in [3:0], the component in [4] and the
invert bit in [5].
Bits [7:6] of each byte read zero.
All fields reset to zero.


Top level
---------

Pixel path
~~~~~~~~~~

Each pipe samples its input pins into an input port register, which builds the
register set with the spare registers cleared.
The register set then passes tiles 0 to 7 of its pipe and the final
combiner.
The latency from the input pins to the output pins is 37 cycles
(1 + 8 x 4 + 4): a pixel sampled at clock edge ``n`` is driven on ``outN_*``
after edge ``n + 36`` and is sampled by the ROP at edge ``n + 37``.
While ``outN_valid`` is low, ``outN_tag`` and ``outN_rgba`` hold the last
valid pixel's values.

Address map
~~~~~~~~~~~

The AXI4-Lite port has a 12-bit byte address and 32-bit data.
Only whole words are accessed: ``awaddr[1:0]`` and ``araddr[1:0]`` are
ignored, and so is ``wstrb``, so every write replaces the whole word.
``awprot`` and ``arprot`` are ignored.

============= ==============================================================
Address       Contents
============= ==============================================================
0x000-0x7FF   tiles: tile ``t = 8 p + k`` (pipe ``p``, stage ``k``) at ``t x 0x80``,
              its word ``w`` at ``t x 0x80 + 4 w``
0x800-0x83F   final combiner of pipe 0
0x840-0x87F   final combiner of pipe 1
0xC00         STATUS
0xC04         ID
other         reads zero, writes are ignored, response OKAY
============= ==============================================================

Bits and words that are not listed read zero and ignore writes, in every
range and at a tile's own configuration port.

======= ====== ======= ===================================================
Address Name   Bits    Meaning
======= ====== ======= ===================================================
0xC00   STATUS [0]     overlap: a pixel entered while a write was being
                       applied; sticky, cleared by writing 1
0xC00   STATUS [8]     idle: both pipes are empty (read only)
0xC04   ID     [7:0]   ``SPARE_REGS`` (read only)
0xC04   ID     [15:8]  tile latency (4) (read only)
0xC04   ID     [23:16] pipe latency (37) (read only)
0xC04   ID     [31:24] 0x52 (read only)
======= ====== ======= ===================================================

Configuration writes and reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slave handles one access at a time.
When a write (address and data both valid) and a read are presented in the
same cycle, the write goes first.
Each access crosses to the core clock through a four-phase request and
acknowledge handshake.
The slave loads its address, data and direction registers at the edge where
a new access's handshake completes and changes them at no other time.
They have no reset, so a reset of ``aclk`` alone cannot change them under a
request that the core is sampling.

The core copies the address, data and direction when it first sees the
request.
A write to a tile or a final combiner is held until both pipes are empty:
both occupancy counters are zero and neither ``in0_valid`` nor ``in1_valid``
is high in that cycle.
The write is then issued on the configuration bus and acknowledged.
Pixels already in flight therefore finish with the old configuration.
The texture unit cannot be stalled, so a pixel that arrives within
``OVERLAP_CYCLES`` (16) cycles after a write is issued sees an undefined mix of
the old and new configuration, and sets STATUS bit 0.
Precisely, with the write issued at edge ``E``, a pixel sampled on either
pipe at edges ``E + 1`` to ``E + 16`` sets the bit.
Under a continuous pixel stream a write waits until the stream pauses.
Writes to STATUS are applied at once, without waiting for idle.
A read is issued without waiting, returns its word over the read-data chain
and is held in a register with no reset until the request falls.
A read or STATUS write presented after a held write waits for it.
Because the slave serializes accesses, a read that follows a write of the
same address returns the new value.

The core drops an access whose request falls before the core has
acknowledged it.
Since a write is issued in the same cycle in which it is acknowledged, an
interrupted write takes effect whole or not at all.

Every access completes with OKAY, except one that is cut off by a core reset
(below), which completes with SLVERR and read data zero.

Occupancy
~~~~~~~~~

Each pipe has a 6-bit occupancy counter, incremented by a pixel accepted at the
input port register and decremented by a pixel leaving on ``outN_valid``.
It can reach 37.


Clocks, resets and modes
------------------------

========= ============ ============================================ ===========
Clock     Port         Functional                                   Scan shift
========= ============ ============================================ ===========
``clk``   ``clk``      943 ps (1.0604 GHz)                          5 ns
``aclk``  ``aclk``     1886 ps (530.2 MHz), asynchronous to ``clk``  5 ns
========= ============ ============================================ ===========

``aclk`` may have any period from 1886 ps, at which the block is timed, to
2121 ps, the longest for which the core reset rules below hold.
Both clocks run during their resets.
Every flop has a synchronous reset or none, because ASAP7 scan flops have no
asynchronous reset.

Core reset
~~~~~~~~~~

``rst_n`` is active low and asynchronous to both clocks.
It is synchronized to ``clk`` in the top and passed through a pipelined reset
tree to the tiles, which register it once more.
Edges are counted from the first rising ``clk`` edge that samples the new
level of ``rst_n`` (edge 1), so the asynchronous sampling adds one edge of
uncertainty.
Every core flop that has a reset, in the tiles and in the top, loads its reset
value for the first time at edge 10 after ``rst_n`` falls and for the last time
at edge 10 after ``rst_n`` rises.
The input port registers and occupancy counters are one stage deeper, so their
last reset edge is edge 11, one cycle after every tile and final combiner has
left reset.
Input pixels sampled at or before edge 11 are ignored, so the texture unit
may send its first pixel to be sampled at edge 12 after ``rst_n`` rises.

A core reset alone clears every valid bit, the occupancy counters, the
configuration of every tile and final combiner, STATUS and the core side of
the handshake.
Pixels in flight are lost, and the outputs carry no valid pixel until new
pixels have passed the pipe.
The slave learns of a core reset through its own ``aclk`` synchronizer of
``rst_n`` and holds ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready``
low from at most the 4th ``aclk`` edge after ``rst_n`` falls (7544 ps).
The core reset is deeper, at least 9 x 943 = 8487 ps, so no access is
accepted after the core has entered reset.
An access that is outstanding when the slave learns of the core reset
completes with SLVERR, unless the slave had already seen its acknowledge, in
which case it completes normally.
The slave's view of ``rst_n`` rising passes seven ``aclk`` stages
(6 x 1886 = 11316 ps at the earliest), later than the core leaves reset
(10 x 943 = 9430 ps at the latest).
Both orders hold for ``aclk`` periods from 1572 ps (6 periods after 9430 ps)
to 2121 ps (4 periods within 8487 ps).

``rst_n`` must stay low for at least 8 ``clk`` periods and 4 ``aclk`` periods
(7544 ps at 1886 ps), so that both synchronizers sample it.

A tile on its own takes ``rst_n`` as a synchronous input from the top's
reset tree.
One cycle low is enough: the tile samples the pin once and resets its valid
bits and configuration at the following edge.

AXI reset
~~~~~~~~~

``aresetn`` is active low, asynchronous to both clocks, and resets only the
slave.
It holds ``s_axi_bvalid`` and ``s_axi_rvalid`` low while it is low, through
one gate each.
It reaches the slave's flops through a two-stage ``aclk`` synchronizer, so
they load their reset values at the third ``aclk`` edge that samples it
low.
Until then the slave takes an access only at an edge where the master still
drives its valids with the readies (``s_axi_awvalid`` and ``s_axi_wvalid``
for a write, ``s_axi_arvalid`` for a read).
A master drives them low in reset, so a handshake that the reset cuts off
transfers nothing: no access is issued and the address and data registers
keep their values.
The reset drops every AXI handshake and the request.
The core sees the request fall: an access that it has not yet acknowledged is
dropped, and one that it has acknowledged is complete, so the core only lowers
its acknowledge.
After either reset the slave keeps its ready signals low until its
synchronizers show the acknowledge low and the core out of reset.
``aresetn`` must stay low for at least 4 ``aclk`` periods.

Modes
~~~~~

The modes are ``func`` and ``shift``.
In ``shift``, ``scan_en`` and ``test_mode`` are 1, every clock gate is held
open through its test enable, and both clocks run at 5 ns.
Scan chains never mix clocks and hold at most 1,000 flops.
Each tile has four chains; the top has five ``clk`` chains and one ``aclk``
chain of its own, and passes the tiles' 64 chains to its pins.


Floorplan
---------

The block is a long rectangle with the sixteen tiles in two rows of eight and
the middle channel between the rows.
Pipe 0 runs west to east along the north row and pipe 1 along the south row.
North tiles are placed R0 and south tiles MX, so that both rows turn their
control edge (the tile's south edge as drawn) to the middle channel, where the
clock, the reset tree, the configuration bus and the scan wiring run.
The west strip holds the input port registers, the AXI4-Lite slave and the
configuration controller, and the east strip holds the two final combiners::

    +-------+------------------------------------------+-------------+
    |       |  p0 s0 | p0 s1 | ... | p0 s7     R0      |             |
    | west  |---------------- middle channel ----------| east strip  |
    | strip |  p1 s0 | p1 s1 | ... | p1 s7     MX      | final comb. |
    +-------+---------------------^--------------------+-------------+
      s_axi_*                  clk, rst_n

The figures below come from the runs listed under Main sizes and margins.
Each size is given with the rule that derives it, and the rule is what the
scripts implement.

Tile outline
~~~~~~~~~~~~

The tile outline is derived from its own netlist.
The floorplan stage takes the cell area after the scan flop swap and the
removal of synthesis buffers, grows it by a repair allowance of 1.06 (placed
over netlist area, measured on the first full RTL) and divides it by the 58%
target.
The core is made square, rounded up to an even number of 0.27 um rows and to
whole 0.054 um sites, and a margin of 1.08 um is added on every side.

============================== ==================================== ================
Step                           Rule                                 Placed tile
============================== ==================================== ================
Netlist area after scan swap   from ``1_synth.v``                   2,625.5 um2
Core area                      x 1.06 / 0.58                        4,798 um2
Core height                    square root, even number of rows     69.660 um (258 rows)
Core width                     area / height, whole sites           68.904 um
Die                            core + 2 x 1.08 um                   71.064 x 71.820 um
Placed cells and taps          after repair and legalization        2,777.1 um2, 57.9%
============================== ==================================== ================

Hold buffers and the clock tree raise the tile to 61.5% (runs, Tile clock
tree).
The landing checks hold the placed tile within 2 points of 58%.

Pins
~~~~

Bit ``i`` of ``rs_in_*`` on the west edge and bit ``i`` of ``rs_out_*`` on the
east edge share one height, so two tiles of a row are joined by straight wires
across the gap.
The layer alternates between M4 and M6 from one bit to the next.
The 353 register-set pins share the 69.66 um core height, a pitch of 0.197 um,
which is 0.395 um on each layer, about eight M4 tracks (48 nm) or six M6
tracks (64 nm).
The control pins are on M5 along the south edge: ``clk`` at the middle, the
``cfg_*`` pins to its west, and ``rst_n``, ``scan_*`` and ``test_mode`` to its
east.

Mirroring the south row needs care.
A tile pin that sits 12 nm above an M4 track, or 16 nm above an M6 track,
lands as far below one when the tile is flipped about x, and no tile height
and position bring both layers onto their tracks.
The south row is therefore placed to put its M4 pins on the M4 tracks, and the
south half of the die gets an M6 track pattern of its own, shifted to where the
mirrored M6 pins fall.

The top's pins are placed by side.

=================================== ====== ====== ========================================================
Ports                               Edge   Layer  Position
=================================== ====== ====== ========================================================
``in0_*``                           west   M4     beside the north row
``in1_*``                           west   M4     beside the south row
``out0_*``                          east   M4     beside the north row
``out1_*``                          east   M4     beside the south row
``s_axi_*``                         south  M5     below the west strip
``clk``, ``rst_n``                  south  M5     below the gap between south tiles 3 and 4 (x = 315.2 um)
``aclk``                            south  M5     within 4 um east of the west strip
``scan_in[63:0]``,                  south  M5     below the gap beside each port's tile: a north tile's
``scan_out[63:0]``                                to its west, a south tile's to its east
``aresetn``, ``scan_en``,           south  M5     east of the west strip, placed by the pin placer
``scan_in[69:64]``,
``scan_out[69:64]``, ``test_mode``
``VDD``, ``VSS``                    top    M9     every M9 strap, full height
=================================== ====== ====== ========================================================

A tile's scan pins sit in the middle of its channel edge, and the gaps hold
no rows, so a tile chain's input buffer stands in the channel.
Placed freely, the top's pins for the tile chains went under the tiles, and
each wire ran about 34 um along the die edge, up a gap and back along the
channel, and the scan inputs' slew reached 353 ps at SS against the kit's
320 ps.
Below a gap, the wire runs straight up the gap to the channel.

Gaps, channel and strips
~~~~~~~~~~~~~~~~~~~~~~~~

Tiles in a row stand 75.600 um apart, which is the tile width and a 4.32 um
gap rounded up to the 0.432 um grid of sites and M5 tracks, so the gap comes to
4.536 um.
Rows stop half a gap short of each tile's east and west edges and 1.08 um short
of its north and south edges.
A gap therefore holds no rows at all and carries only the straight register-set
wires.

The middle channel is sized from the wiring that crosses any cut of it: about
60 forward and 33 return wires of the configuration bus, eight reset branches
and the clock, about 100 horizontal wires in all.
At half of the M4 and M6 tracks (18 wires a micron together) they need 5.6 um.
The bus stages and reset flops, about 400 um2 at 50% along 600 um, need
1.3 um more, and the two 1.08 um keep-outs bring the channel to 9.1 um.
The flow asks for 8.64 um (32 rows), and moving both rows onto their tracks
adds up to 0.4 um.
The top placement has a channel of 9.048 um, within the 10 um limit, and
571 um2 of cells in it.

The east strip was sized for the final combiners when they placed at about
4,200 um2 with their repair buffers.
At 60% they need 7,000 um2, a strip of 45.8 um over the 153 um core height,
and 48.384 um with the keep-out at the tiles.
With a narrower strip the placer pushed their stages into the middle channel,
where they strung out over 300 um.
In the top placement the strip holds 3,364 um2 of cells.

The west strip is set by the pins below it rather than by its cells.
The AXI4-Lite port has 112 pins on the south edge at two M5 tracks (0.096 um)
apiece, which need 10.8 um between the die edge and the tile keep-out, and
13.824 um with it.
Pins placed under the tiles had to leave through the 1.08 um margin below
them and overflowed there.
The input port registers, the slave and the configuration controller (about
400 um2) use about a fifth of the strip, which leaves room for the 626 input
wires that cross it.

Block outline
~~~~~~~~~~~~~

================ ====================================================== =====================
Size             Rule                                                   Top placement
================ ====================================================== =====================
Row length       7 x 75.600 + 71.064                                    600.264 um
Core width       west strip (14.040 on the grid) + row + east strip     662.688 um
Core height      2 x 71.820 + 8.64 + 0.4, rounded up to whole rows      152.820 um
Die              core + 2 x 1.08 um                                     664.848 x 154.980 um
Aspect ratio                                                            4.29 : 1
Row utilization  top cells and taps over the rows outside the tiles     34.5%
================ ====================================================== =====================

The block is about 100 um longer than the 560 um first estimated (Design
review, D3), because the tile came out at 71 um instead of 64 um and the final
combiners need a wider strip.
The aspect ratio stays near 4:1.

Routing layers
~~~~~~~~~~~~~~

=============== ========= ==================== =====================================
Level           Signals   Clock (estimated)    Power
=============== ========= ==================== =====================================
``rc_tile``     M2 to M6  M5                   M1 and M2 rails, M5 and M6 straps, pins on M6
``boarfish_rc`` M2 to M7  M5                   M1 and M2 rails, M7 to M9 mesh, pins on M9
=============== ========= ==================== =====================================

M1 is used only inside the cells and for the rails.
Over the tiles the top can route only on M7, between its own M7 straps.
M8 and M9 carry power only.


Clocking
--------

Core clock
~~~~~~~~~~

The core clock must reach every flop within 595 ps of the ``clk`` pin at SS,
tile flops included, to match the texture unit and the ROP next to the block.
We split it as below.

================================================== ======= =============================
Part                                               Budget  Now
================================================== ======= =============================
Top tree, ``clk`` pin to the 16 tile ``clk`` pins  300 ps  297.1 ps (top after its ECO)
Tile tree, tile ``clk`` pin to any flop            250 ps  236.7 ps (tile after its ECO)
Margin                                             45 ps
================================================== ======= =============================

The top's figure is the flow's own, on extracted parasitics.
The flat check on both final layouts (``make check-clock-insertion``) reads
567.5 ps at SS from the ``clk`` pin to the latest flop, tiles included,
against the 595 ps limit.
The latest flops are the top's own: both strips capture about 31 ps after
the tile flops (below), so the top's part of the margin is used there, not
in the tree to the tile pins.

The top tree is a trunk from the ``clk`` pin on the south edge, up through the
gap between south tiles 3 and 4 to the middle channel, and a balanced tree
along the channel to the tile pins.
The pin sits at that gap because it is the middle of the tile rows, so the
channel tree has four columns on each side.
The north and south tile of a column face each other across the channel with
their ``clk`` pins at the same x, so one tap serves two tiles.
The gaps hold no rows, so the trunk has no buffer until it reaches the
channel.

The top's own flops are balanced to the tile flops, not to the tile pins,
because the input port registers, the final combiners and the configuration
bus stages all exchange data with tile flops.
Their target arrival is that of the tile pins plus the tile's mean insertion.

The channel flops (bus stages, reset tree, column registers) hang on the
channel tree, each on the tap of the column nearest to it, in groups of up to
16 flops.
Each strip has a root buffer at the centre of its flops and a tree of its own
below it, and is fed from the point of the channel tree that leaves it early
enough to be balanced by delay buffers alone.
The final combiners' tree is about 300 ps deep, so no point of the channel
tree is early enough for the east strip, and it hangs on the trunk, about
290 um from its root.
A repeater halfway along that feed keeps the slew at the root's input within
the kit's 320 ps; the unsplit feed reached 329 ps at SS once extracted.
The channel tree is then delayed until the tile pins reach the top tree's
300 ps.
The west strip, on the tap of column 0, still lands about 31 ps late against
the tile flops in the stage's estimate, and a strip that is late however it
hangs sets the level of the other: the east strip gets delay buffers until it
is level with the west strip.
The port budgets and the port skew limit count from the mean arrival of the
top's own flops, and with the east strip level with the tiles and the west
strip late, the input port registers sat 59 ps after that mean, against a
limit of 47.2 ps.
Both strips therefore capture about 31 ps late against the tile flops.
That gives the paths from tiles into the strips more setup time and takes it
from their hold margin, which hold repair makes up.

The tile's tree is built by ``flow/cts.tcl`` from LVT BUFx8, BUFx12f and
BUFx16f with a BUFx16f root, in sink clusters of 40 within 60 um.
The choice of buffers and clustering is recorded in runs, Tile clock tree.
Its result on the placed tile is below.

========================== ======== ======== =========================
Figure                     SS       FF       Limit
========================== ======== ======== =========================
Early minimum latency      197.6 ps 115.2 ps
Late maximum latency       270.7 ps 157.5 ps
Mean latency               230.2 ps 133.4 ps
Insertion from the pin     234.8 ps          250 ps
Worst clock-pin slew       50.8 ps           60 ps at TT (sign-off)
========================== ======== ======== =========================

The latencies count from the clock source and include the BUFx2 that the SDC
puts on the pin in place of the top's tree.
The insertion is counted from the pin.

AXI clock
~~~~~~~~~

``aclk`` has a small tree of its own from its pin on the south edge to the
slave in the west strip, which holds 97 flops in the top placement.
The pin is held within 4 um of the strip, because the pin placer put it
320 um east under the south tiles, where its tree could place no buffer before
the strip.
It has no insertion limit.
``aclk`` is asynchronous to ``clk``, and every crossing is bounded by a
maximum delay that ignores clock latency (Timing budget).

Clock gates
~~~~~~~~~~~

Every clock gate is the kit's ICGx1 behind the ``rc_clock_gate`` wrapper, with
``test_mode`` on its test enable.
A tile has 17 gates and the top 37 (top placement).
In ``func`` mode ``test_mode`` is 0 and each gate follows its enable, and in
``shift`` mode ``test_mode`` holds every gate open.
A gate's enable is checked against the clock at the gate, which arrives about
90 ps before the clock at the flops behind it at SS, so an enable path has
that much less of the cycle than a path between flops.
The worst path in the tile after the clock tree is of this kind, from
``cfg_sel`` to the configuration port's gate, at +14.2 ps.

Uncertainty and OCV
~~~~~~~~~~~~~~~~~~~

Both levels use a clock uncertainty of 28 ps for setup and 8 ps for hold, and
a 5% derate (0.95 early, 1.05 late) on cell and net delays, in both modes.
The tile repairs hold to 8 ps beyond the uncertainty, because hold inside the
tile reads 4 to 6 ps worse in flat timing at the top than in the tile alone.
Hold repair at both levels uses the kit's HB1xp67 to HB4xp67 delay cells,
which no other repair may pick, and then plain buffers for any endpoint that
the delay cells leave short; the top's pixel input ports have an HB4xp67 as
their port buffer (runs, Hold and repair buffers by cause).
The SDC files set no slew limit of their own, on clock paths or elsewhere:
the kit's 320 ps on every pin and sign-off's 60 ps on clock pins at TT are the
limits, and sign-off's ``electrical`` and ``clocks`` checks measure them, so
the project has no clock-path slew check of its own.


Timing budget
-------------

Cycle
~~~~~

Setup is closed at SS with OCV, and hold at SS and FF.
The 943 ps cycle is shared out as below.

=================================================================== ===========
Item                                                                ps
=================================================================== ===========
Period                                                              943
Setup uncertainty                                                   -28
5% late derate on the data path                                     about -45
Clock to output and setup of SDFHx1                                 -105 to -130
Logic on a path inside a tile                                       about 750
Derate on the unshared clock paths, 5% of about 490 ps at each end  about -49
Logic on a path that starts in another tile or the top              about 700
=================================================================== ===========

The budget for the scan flop is the estimate that the plan was reviewed
against (Design review, D4).
In the tile after the clock tree (tile clock tree, SS) we see 67 ps from clock
to QN into a light load, up to 114 ps into about 10 fF, and 16 to 39 ps of
setup.
The 700 ps applies to stage 1 of every tile, to the path from the input port
register into tile 0 and to the first stage of each final combiner.
The two ends of such a path share the clock only down to the channel tree, so
each end has about 490 ps of its own clock path, derated late on the launch
side and early on the capture side.

Port budgets
~~~~~~~~~~~~

Every port delay is taken from the mean clock arrival at the level's own
registers, so that clock insertion is not charged to the ports.
Every minimum delay is 0.

============================================ ========= ========= =====================================================
``rc_tile`` ports                            Input     Output    Reason
============================================ ========= ========= =====================================================
``rs_in_*``                                  243 ps              previous tile's R4 clock to output and the gap wire,
                                                                 leaving 700 ps for select and mapping
``rs_out_*``                                           700 ps    next tile's select and mapping, leaving 243 ps from
                                                                 our R4 to the pin
``cfg_*``, ``rst_n``, ``scan_in``            700 ps              registered at the pins, so 243 ps covers the wire
                                                                 inside the tile
``cfg_rdata``, ``scan_out``                            700 ps    driven by flops, the top gets 700 ps for its bus
                                                                 registers, channel wiring and read-data OR tree
============================================ ========= ========= =====================================================

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - ``boarfish_rc`` ports
     - Budget
     - Reason
   * - ``in0_*``, ``in1_*``
     - input 380 ps on ``clk``
     - texture unit, input port registers at the pins
   * - ``out0_*``, ``out1_*``
     - output 380 ps on ``clk``
     - ROP, last final combiner registers at the pins
   * - ``s_axi_*``
     - input and output 940 ps on ``aclk``
     - interconnect, of the 1886 ps cycle
   * - ``scan_in``, ``scan_out``
     - maximum delay 943 ps, no hold
     - still in ``func``, bounded like an asynchronous port
   * - ``rst_n``, ``aresetn``
     - maximum delay 943 ps to the first synchronizer stages, no hold
     - asynchronous, seen within the one edge of uncertainty that the reset
       counts allow
   * - ``aresetn`` to ``s_axi_bvalid``, ``s_axi_rvalid``
     - maximum delay 1886 ps with the 940 ps output budget, no hold
     - one gate, given the 946 ps that a registered output gets
   * - ``clk`` and ``aclk`` crossings
     - maximum delay 943 ps, no hold
     - the payload settles before the request or acknowledge that
       qualifies it

The crossings are the request, the acknowledge, the access payload and the
read data of the configuration handshake.
Their bounds ignore clock latency, and unrelated clocks need no hold check.
In ``shift`` mode every input is driven 1000 ps (20% of the 5 ns period)
after the rising edge of its domain's clock and every output is strobed
1000 ps before the next rising edge, and the resets and crossings keep their
functional bounds.

Where it stands
~~~~~~~~~~~~~~~

The tile meets setup at +27.9 ps and hold at +3.2 ps in its sign-off run on
the routed tile after its ECO.
The routed top after its ECO meets setup at +7.4 ps at SS and hold at
+7.7 ps at FF, and its port registers sit within 35.4 ps of the mean clock
arrival.
Flat timing across the hierarchy, with each tile timed from its own netlist
and parasitics, passes in both modes at SS and FF.
All of these come from one ``make signoff`` from a clean checkout (runs,
Release run).
The first routed top missed setup, input hold, the port register skew limit
and the slew limit; the causes and the stages that now remove them are in
runs, Top level ECO.
In release 1.1 the top's ECO keeps the clock routes through its reroute,
and then, in a session of its own, swaps cells for their SLVT twins where
the reroute alone left setup under 5 ps at SS or a pin over the slew limit,
and for their RVT twins where it left hold under 8 ps, or under 20 ps on a
path from a tile, whose Liberty model reads its clock to output up to
9.6 ps later at FF than flat timing does; twins keep every wire.
The tile's ECO repairs hold by RVT twins in the same way.
The top's clock nets are routed on M6 and M7 only, since with the channel
tree's root net on M4 to the east and M6 to the west tile 4 was clocked
74.5 ps after tile 3 at FF and flat timing missed hold between them by
1.7 ps (runs, Release 1.1 runs, Flat timing at FF).
Release 1.1's layouts with the AXI slave's mend give SIGNOFF PASS at both
levels with the release bars: the tile setup +29.9 ps and hold +2.1 ps at
FF, the top setup +7.0 ps at SS and hold +9.6 ps at FF, and
flat timing passes in both modes at SS and FF, with +1.4 ps of hold at FF
(runs, Release 1.1 runs, Builds with the AXI slave's mend).
The output registers are moved next to their pins after global placement,
and the occupancy counters take a copy of the output valid carried west in
two registers, which removed misses of 55 ps and 99 ps on those paths.


Power grid
----------

The static IR drop may reach 3% of the supply on each rail.
The drops of the two levels add, so the tile keeps 1% from its M6 pins to its
cells and the top 2% from its M9 pins to the tile pins and its own cells.
The sign-off configuration of each level carries its share.

=============== ======== ========== ========== ====================================
Level           Layer    Width      Pitch      Use
=============== ======== ========== ========== ====================================
``rc_tile``     M1, M2   0.018 um   0.54 um    rails on the rows
``rc_tile``     M5       0.12 um    2.7 um     straps
``rc_tile``     M6       0.288 um   5.4 um     straps and supply pins
``boarfish_rc`` M1, M2   0.018 um   0.54 um    rails in the strips and channel
``boarfish_rc`` M7       0.544 um   5.4 um     straps, vias onto the tiles' M6 pins
``boarfish_rc`` M8       1.6 um     10 um      straps
``boarfish_rc`` M9       1.6 um     10 um      straps and supply pins
=============== ======== ========== ========== ====================================

Tile grid
~~~~~~~~~

The tile's M5 straps are at twice the platform's density.
With the platform's 5.4 um pitch the drop used the tile's whole 1%, and at
2.7 um it was recorded as 0.55%, both at 37 mW (TT, 20% input activity).
Our own analysis of the placed tile at TT with 20% input activity (36.0 mW)
reads 6.53 mV (0.93%) on VDD and 6.47 mV (0.92%) on VSS, which leaves little
room under the 1% share.
The sign-off run on the routed tile is the figure that counts.

Top grid
~~~~~~~~

The grid was sized before there was a workload to measure, so it takes the
placed tile at TT with a flat 20% input activity, 36 mW (29 mW with 10%).
That is about 7 W/mm2 over its 5,100 um2, so the current density is about
``J = 10 uA/um2`` at 0.7 V.
Sign-off's power and drop checks instead use the activity of the bench's
workload run on the final netlists, where a tile draws 13.05 mW and the block
216.0 mW at TT (runs, Release run).
The sizing figure is almost three times the workload's, so the grid keeps a
wide margin over the workload.
A strap of resistance ``r`` per micron that serves a band of width ``w`` and is
fed every ``L`` drops ``J w r L^2 / 8`` at its middle.
With 0.4 ohm a square on M7 to M9:

============================ ============ ============= ========== ========
Strap                        ``r``        ``w``         ``L``      Drop
============================ ============ ============= ========== ========
M8, 1.6 um, fed by M9        0.25 ohm/um  10 um         10 um      0.3 mV
M7, 0.544 um, fed by M8      0.74 ohm/um  5.4 um        10 um      0.5 mV
M1 and M2 rails, fed by M7   28 ohm/um    0.54 um       5.4 um     0.6 mV
============================ ============ ============= ========== ========

Spread evenly the load is easy, and the binding case is a tile's current taken
in at one point.
The top drop analysis, with each tile drawing 36 mW that way, reads 8.7 mV
(1.24%) on VDD against the 2% share, and the same analysis with M8 and M9 at a
20 um pitch was recorded at 14.9 mV.
With the tile's 0.93% the two levels come to about 2.2% of the 3%.
At the workload's power, sign-off reads 0.74% (5.2 mV) on the routed top,
with its current fed over all 66 M9 pin shapes of each rail.
The M7 pitch also puts a strap pair in the west strip wherever its edge falls.
pdngen packs the V6 and V7 cuts closer than the 45 nm rule, and the V8 cuts
tighter than allowed, so every connection from M6 up is given its cut pitch.
The stacks from the M2 rails up to the M7 straps take two cuts a rail.
Sized to the strap's full width, their M3 pads closed 13 of the 15 M3 tracks
under every strap on every row, and the top's first routes stalled on M3
shorts against them (runs, Top level routing).


Scan
----

Both levels are full scan, with the chain counts and the length limit given
under Modes.
A tile holds 2,601 flops, so three chains would do today.
Each step of ``SPARE_REGS`` adds about 280 flops, and at 4 the tile would hold
about 3,440, which needs the fourth chain.
The top has 3,275 ``clk`` flops and 97 ``aclk`` flops (final layouts),
which need four ``clk`` chains and one ``aclk`` chain.
Five ``clk`` chains keep them near the tile's length.

Synthesis maps every flop to DFFHQN, and the floorplan stage swaps each one for
the SDFH of the same drive and flavour, with its SE on ``scan_en``.
The chains are stitched by location after global placement.
Each clock's flops are cut into vertical strips from west to east, one chain a
strip, and a chain runs up the left half of its strip and back down the right
half, so that both of its ends lie near the control pins.
Once the clock tree is built, each chain is put in order again with the same
flops: leaf clock net by leaf clock net, from the latest arrival at FF to the
earliest, each leaf net in snake order, and of the leaf nets within 3 ps of
the latest left, the nearest first.
A shift path then runs between flops of one leaf net or from a later clock to
an earlier one, and needs no hold delay (runs, Hold and repair buffers by
cause).
In the top, a synchronizer's second stage always follows its first, so that no
chain ends on a first stage and a first stage drives only its own second
stage.
The tile chains pass straight from the top's pins to the tile pins (chain
``4 t + j`` is chain ``j`` of tile ``t``).

================= ============================ ===========================
Level             Chains                       Flops (final layouts)
================= ============================ ===========================
``rc_tile``       0 to 3 on ``clk``            650, 650, 650, 651
``boarfish_rc``   64 to 68 on ``clk``          655 each
``boarfish_rc``   69 on ``aclk``               97
================= ============================ ===========================

SDFH has only a QN output, so each flop passes its inverted value to the next.
Along a chain the stored values therefore alternate in polarity, and whether a
chain inverts from ``scan_in`` to ``scan_out`` depends on its length and on any
inverters that repair put in it.
``make scan-chains`` writes each level's chains from its final netlist, with
pins, clock, length, polarity and the flops in shift order, and the scan
shift simulation checks every listed flop against that file after every
shift.
In the final layouts no chain holds an inverter, so a chain inverts exactly
when its length is odd.

In shift, ``test_mode`` holds every clock gate open (Clock gates), so that
whole chains shift.
``scan_en`` and ``test_mode`` are left free in the flow, so that the shift
paths are timed and get hold repair, and sign-off fixes them in each mode by
case analysis.


Main sizes and margins
----------------------

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Size
     - Value
     - Derivation
   * - Register set
     - 353 bits
     - 33 + 40 x (7 + ``SPARE_REGS``) with ``SPARE_REGS`` = 1
   * - Delay-line flops per tile
     - 1,059 (1,412 with R4)
     - three registers of the set beside stages 1 to 3, of the tile's 2,601
       flops
   * - Tile cell area
     - 2,777.1 um2
     - placed cells and taps
   * - Tile outline
     - 71.064 x 71.820 um
     - netlist area x 1.06 / 0.58, square, plus 1.08 um margins
   * - Pin pitch on the tile edge
     - 0.197 um (0.395 um a layer)
     - 69.66 um core height over 353 pins, alternating M4 and M6
   * - Tile gap and pitch
     - 4.536 um, 75.600 um
     - a 4.32 um gap rounded up to the 0.432 um grid
   * - Middle channel
     - 9.048 um
     - about 100 wires at 18 a micron, bus and reset flops, two keep-outs
   * - Block outline
     - 664.848 x 154.980 um
     - eight tiles and two strips long, two rows and the channel high
   * - Aspect ratio
     - 4.29 : 1
     - 664.848 / 154.980
   * - Clock insertion
     - 595 ps
     - 250 ps tile tree, 300 ps top tree, 45 ps margin
   * - IR drop
     - 3% a rail
     - 1% tile, 2% top
   * - Latency
     - 37 cycles against 66
     - 1 + 8 x 4 + 4
   * - Throughput
     - 2.12 Gpixel/s
     - two pixels a cycle at 1.0604 GHz
   * - Placed cells, estimate
     - 335,000
     - the requirements' figure, made for ``SPARE_REGS`` = 2 (393 bits)
   * - Placed cells, plan
     - 358,500
     - 16 x 20,209 in the tiles and 35,166 in the top, taps and fill aside
       (placed tile and top placement)
   * - Cells after routing
     - 393,000
     - the placed cells with the clock trees, hold buffers and the repair
       of the later stages (final layouts, table below)

The cell estimate of the requirements was made with ``SPARE_REGS`` at 2.
At 1, the smallest value the requirements accept, the block comes out 7%
above it at placement, and the plan is corrected to the placed figure rather
than treated as a miss (runs, Sizing).
Clock tree synthesis and hold repair then add about 34,600 cells, almost all
of them hold buffers.
``make check-cell-total`` counts the final layouts by kind, against the
synthesized netlist of each level.

=============== ========= ========= ============= =========
Kind            rc_tile   16 tiles  boarfish_rc   Block
=============== ========= ========= ============= =========
Logic           16,287    260,592   29,261        289,853
Flops           2,601     41,616    3,372         44,988
Clock gates     17        272       37            309
Clock tree      164       2,624     507           3,131
Hold buffers    1,749     27,984    2,359         30,343
Repair buffers  1,345     21,520    2,997         24,517
Total           22,163    354,608   38,533        393,141
=============== ========= ========= ============= =========

Logic is every cell that the synthesized netlist names, resized or not, and
flops include the top's swapped-in scan flops.
Clock tree cells drive a clock net.
Hold buffers are the HB delay cells and the buffers that hold repair names,
and repair buffers are every other cell added after synthesis (port buffers,
rebuffering and the buffers of design repair).

The figures come from these runs.

=========================== ==================================================================
Run                         What it is
=========================== ==================================================================
Placed tile                 ``make tile-place`` at commit 8f63301, ``floorplan.txt`` and
                            ``place_summary.txt`` of the tile
Tile clock tree             the clock tree stage on that placed tile (runs, Tile clock tree)
Top placement               ``make top-place`` after commit 8f63301 with a 13.824 um west
                            strip and the views of the placed tile, ``floorplan.txt`` and
                            ``place_summary.txt`` of the top
Tile drop analysis          static analysis of the placed tile at TT with 20% input activity
Top drop analysis           static analysis at TT of the top placed with an 8.64 um west
                            strip and the same grid, each tile drawing 36 mW at one point
Final layouts               ``make signoff`` from a clean checkout, the ECO stage of each
                            level (runs, Release run)
=========================== ==================================================================

Neither drop analysis is a make target.
Sign-off measures the drop of each level on its routed layout.
