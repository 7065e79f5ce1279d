Boarfish-RC interfaces
======================

This page lists what is seen at the ports of ``boarfish_rc`` and ``rc_tile``.
The arithmetic, register fields and reset lengths are given in the
specification (Boarfish-RC specification).
Widths below are at the chosen ``SPARE_REGS`` of 1, with ``NREGS = 8``.


Top level ports
---------------

Pixel ports
~~~~~~~~~~~

``N`` is 0 for pipe 0 and 1 for pipe 1.
All pixel ports are sampled or driven on the rising edge of ``clk``.

================== ===== ========= =================================================
Port               Width Direction Meaning
================== ===== ========= =================================================
``inN_valid``      1     in        a pixel is present in this cycle
``inN_tag``        32    in        pixel tag, carried unchanged to ``outN_tag``
``inN_color0``     40    in        primary color, RGBA of 4 x 10 bits
``inN_color1``     40    in        secondary color
``inN_tex0``       40    in        texture result 0
``inN_tex1``       40    in        texture result 1
``inN_tex2``       40    in        texture result 2
``inN_tex3``       40    in        texture result 3
``inN_fog``        40    in        fog color, with the fog factor in alpha
``outN_valid``     1     out       a pixel is present in this cycle
``outN_tag``       32    out       the pixel's tag
``outN_rgba``      32    out       R [7:0], G [15:8], B [23:16], A [31:24]
================== ===== ========= =================================================

The input ports carry 313 bits and the output ports 65 bits per pipe.
There is no ready signal in either direction.
A pixel may be presented on each pipe in every cycle; the block accepts two
pixels a cycle indefinitely.
Each pixel leaves exactly 37 cycles after it is sampled, on the same pipe.
The data inputs are ignored while ``inN_valid`` is low.

AXI4-Lite port
~~~~~~~~~~~~~~

The slave is clocked by ``aclk`` and follows AXI4-Lite with a 12-bit address
and 32-bit data.

=================== ===== ========= =========================================
Port                Width Direction Notes
=================== ===== ========= =========================================
``s_axi_awvalid``   1     in
``s_axi_awready``   1     out
``s_axi_awaddr``    12    in        bits [1:0] ignored
``s_axi_awprot``    3     in        ignored
``s_axi_wvalid``    1     in
``s_axi_wready``    1     out
``s_axi_wdata``     32    in
``s_axi_wstrb``     4     in        ignored: the whole word is written
``s_axi_bvalid``    1     out
``s_axi_bready``    1     in
``s_axi_bresp``     2     out       OKAY (0) or SLVERR (2)
``s_axi_arvalid``   1     in
``s_axi_arready``   1     out
``s_axi_araddr``    12    in        bits [1:0] ignored
``s_axi_arprot``    3     in        ignored
``s_axi_rvalid``    1     out
``s_axi_rready``    1     in
``s_axi_rdata``     32    out
``s_axi_rresp``     2     out       OKAY (0) or SLVERR (2)
=================== ===== ========= =========================================

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ========= ================================================
Port             Width Direction Meaning
================ ===== ========= ================================================
``clk``          1     in        core clock, 943 ps
``rst_n``        1     in        core reset, active low, asynchronous
``aclk``         1     in        AXI4-Lite clock, 1886 to 2121 ps, asynchronous to ``clk``
``aresetn``      1     in        AXI reset, active low, asynchronous
``scan_en``      1     in        scan shift enable
``test_mode``    1     in        holds every clock gate open
``scan_in``      70    in        chain inputs
``scan_out``     70    out       chain outputs
================ ===== ========= ================================================

Chains 0 to 63 belong to the tiles: chain ``4 t + j`` is chain ``j`` of tile
``t``.
Chains 64 to 68 are the top's ``clk`` chains and chain 69 its ``aclk`` chain.
In functional mode ``scan_en`` and ``test_mode`` are held at 0.


Tile ports
----------

=================== ===== ========= =================================================
Port                Width Direction Meaning
=================== ===== ========= =================================================
``clk``             1     in        core clock
``rst_n``           1     in        synchronous reset from the top's reset tree
``rs_in_valid``     1     in        register set valid
``rs_in_tag``       32    in        tag
``rs_in_regs``      320   in        register ``k`` in ``[40k+39:40k]``
``rs_out_valid``    1     out       register set valid, 4 cycles later
``rs_out_tag``      32    out
``rs_out_regs``     320   out
``cfg_sel``         1     in        a configuration access to this tile
``cfg_write``       1     in        1 for a write, 0 for a read
``cfg_addr``        5     in        word address
``cfg_wdata``       32    in        write data
``cfg_rdata``       32    out       read data, zero outside the read's return cycle
``scan_en``         1     in
``test_mode``       1     in
``scan_in``         4     in
``scan_out``        4     out
=================== ===== ========= =================================================

Every output is driven directly by a flop.
Every input reaches its first flop through at most the operand select and
mapping logic.
``rst_n`` is sampled by the tile; the tile's logic enters and leaves reset
one edge after its ``rst_n`` pin does.
