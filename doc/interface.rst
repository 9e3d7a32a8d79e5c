Amla-BVH interface
==================

Ports
-----

The ready inputs ``node_ready``, ``s_axi_bready`` and ``s_axi_rready`` drive
their output stage's load enables directly. Every other input is registered
right behind its pin, but ``triN_valid`` and ``triN_last`` also reach the
``triN_ready`` register through a few gates, and each reset pin also enters
the reset term of its domain's ready, valid and interrupt outputs.

==================  ====  =====  ================  =================================
Port                Dir   Width  Clock             Function
==================  ====  =====  ================  =================================
``clk``             in    1                        core clock, 1.40 GHz
``rst_n``           in    1      ``clk``           core reset, active low, synchronous
``tri0_valid``      in    1      ``clk``           lane 0 triangle valid
``tri0_ready``      out   1      ``clk``           lane 0 ready
``tri0_last``       in    1      ``clk``           last triangle of the chunk
``tri0_tag``        in    3      ``clk``           build tag
``tri0_id``         in    32     ``clk``           triangle ID
``tri0_data``       in    288    ``clk``           v0.x in 31:0, v0.y, v0.z, v1.x ... v2.z in 287:256
``tri1_*``          ..    ..     ``clk``           lane 1, as lane 0
``node_valid``      out   1      ``clk``           line valid
``node_ready``      in    1      ``clk``           line ready
``node_addr``       out   32     ``clk``           byte address, 64-byte aligned
``node_data``       out   512    ``clk``           node or primitive line
``s_axi_aclk``      in    1                        register clock, 700 MHz
``s_axi_aresetn``   in    1      ``s_axi_aclk``    register reset, active low, synchronous
``s_axi_awaddr``    in    12     ``s_axi_aclk``    write address
``s_axi_awvalid``   in    1      ``s_axi_aclk``
``s_axi_awready``   out   1      ``s_axi_aclk``
``s_axi_wdata``     in    32     ``s_axi_aclk``
``s_axi_wstrb``     in    4      ``s_axi_aclk``    byte strobes
``s_axi_wvalid``    in    1      ``s_axi_aclk``
``s_axi_wready``    out   1      ``s_axi_aclk``
``s_axi_bresp``     out   2      ``s_axi_aclk``    always OKAY
``s_axi_bvalid``    out   1      ``s_axi_aclk``
``s_axi_bready``    in    1      ``s_axi_aclk``
``s_axi_araddr``    in    12     ``s_axi_aclk``    read address
``s_axi_arvalid``   in    1      ``s_axi_aclk``
``s_axi_arready``   out   1      ``s_axi_aclk``
``s_axi_rdata``     out   32     ``s_axi_aclk``
``s_axi_rresp``     out   2      ``s_axi_aclk``    always OKAY
``s_axi_rvalid``    out   1      ``s_axi_aclk``
``s_axi_rready``    in    1      ``s_axi_aclk``
``irq``             out   1      ``s_axi_aclk``    interrupt, active high
``scan_en``         in    1      both              scan shift enable
``scan_in``         in    16     both              scan chain inputs
``scan_out``        out   16     both              scan chain outputs
==================  ====  =====  ================  =================================

Pin order
---------

The pins stand on three edges in the order below, which on the north edge is
the L2 port stack's order. The north and south edges are listed from west to
east and the west edge from north to south. The bits of a bus are placed
next to each other, lowest bit first. The hand-off lists every pin as built,
with its layer and position.

=====  =====  ===============================================================
Edge   Layer  Ports in order
=====  =====  ===============================================================
North  M5     ``tri0_valid``, ``tri0_ready``, ``tri0_last``, ``tri0_tag``,
              ``tri0_id``, ``tri0_data``, ``node_valid``, ``node_ready``,
              ``node_addr``, ``node_data``, ``tri1_valid``, ``tri1_ready``,
              ``tri1_last``, ``tri1_tag``, ``tri1_id``, ``tri1_data``
West   M4     ``s_axi_awaddr``, ``s_axi_awvalid``, ``s_axi_awready``,
              ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``,
              ``s_axi_wready``, ``s_axi_bresp``, ``s_axi_bvalid``,
              ``s_axi_bready``, ``s_axi_aclk``, ``s_axi_aresetn``,
              ``s_axi_araddr``, ``s_axi_arvalid``, ``s_axi_arready``,
              ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``,
              ``s_axi_rready``, ``irq``, ``scan_en``, ``scan_in``,
              ``scan_out``
South  M5     ``rst_n``, ``clk``
=====  =====  ===============================================================

In the dual-lane derivative the west pins stand at the south end of the
edge, up to 22.6 um from the core's south edge, on M4 and M6 in turn. The
order and the other edges are as in the table.

Registers
---------

Addresses are byte addresses of 32-bit registers, and address bits 1:0 are
ignored. Reads of unlisted addresses return zero, writes to them are ignored,
and every response is OKAY. Bits that are not listed read 0 and ignore
writes. Byte strobes select the bytes that a write changes. In a
write-one-to-clear register, a one in an enabled byte clears that bit.

=========================  ======  ==========================================
Address                    Access  Register
=========================  ======  ==========================================
``0x000``                  RO      ``ID``, reads ``0x414D4C41``
``0x004``                  RO      ``STATUS``: bit 16 ``STALE_BUSY``, which
                                   reads 0 at most 5 core cycles after the
                                   last stale line is accepted
``0x008``                  RW1C    ``DONE``: bit ``t`` is tag ``t``'s done flag
``0x00C``                  RW1C    ``ERROR``: bits ``3t+2:3t`` of tag ``t``
                                   (bit 0 not armed, 1 claimed, 2 overlength)
``0x010``                  RW      ``IRQ_ENABLE``: bit 0 done, bit 1 error
``0x014``                  RW1C    ``IRQ_STATUS``: bit 0 done, bit 1 error
``0x100 + 0x20t``          RW      ``ORIGIN_X`` of tag ``t`` (FP32)
``0x104 + 0x20t``          RW      ``ORIGIN_Y``
``0x108 + 0x20t``          RW      ``ORIGIN_Z``
``0x10C + 0x20t``          RW      ``EXTENT``: bits 7:0 ``E`` (signed), bit 31
                                   ``ARMED``
``0x110 + 0x20t``          RW      ``NODE_BASE``: bits 31:6, bits 5:0 read 0
``0x114 + 0x20t``          RW      ``PRIM_BASE``: bits 31:6, bits 5:0 read 0
``0x118 + 0x20t``          RO      ``COUNT``: bits 8:0, node count of the
                                   tag's last done build
=========================  ======  ==========================================

All registers reset to zero, except ``STATUS.STALE_BUSY``, which shows the
core's state. ``irq`` is the registered OR of ``IRQ_STATUS & IRQ_ENABLE``. A
write to ``EXTENT`` with byte strobe 3 enabled and bit 31 set arms the tag and
releases its claim in the core, even when the tag was already armed. A read
performed at the same edge as a write to that register returns the value
before the write. When an event sets a write-one-to-clear bit in the cycle
that a write clears it, the event wins.
