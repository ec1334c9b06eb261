==================================
Match-Key Generator Interface
==================================

1 Overview
==========

The block takes one header per ``clk`` cycle on its west edge and presents
one key per tile on its east edge seven cycles later. Software reaches the
profile SRAMs and the tile configuration through a 32-bit AXI4-Lite slave on
the north edge. Test and memory BIST are on the south edge. All widths below
are given at ``TILES`` = 8. With fewer tiles the key ports are 256 x ``TILES``
and 8 x ``TILES`` bits wide and ``mbist_fail`` keeps 8 bits, with the bits of
absent tiles at 0.

Every port is sampled or launched at the rising edge of its clock. Resets are
active low.

2 Top ports
===========

2.1 West edge
-------------

Table 1 lists the west ports.

.. table:: Table 1. West ports

   ================  ===  =====  =========  ====================================================
   port              dir  width  clock      description
   ================  ===  =====  =========  ====================================================
   ``clk``           in   1                 core clock, 1.4 GHz
   ``rst_n``         in   1                 core reset
   ``fld_data``      in   512    ``clk``    field bus, byte b at ``fld_data[8b+7:8b]``
   ``fld_profile``   in   6      ``clk``    profile ID
   ``fld_valid``     in   1      ``clk``    header valid, no backpressure
   ================  ===  =====  =========  ====================================================

2.2 East edge
-------------

Table 2 lists the east ports.

.. table:: Table 2. East ports

   =====================  ===  =====  =========  ===============================================
   port                   dir  width  clock      description
   =====================  ===  =====  =========  ===============================================
   ``key_data``           out  2048   ``clk``    key of tile t at ``[256t +: 256]``
   ``key_level_valid``    out  64     ``clk``    level valids of tile t at ``[8t +: 8]``
   =====================  ===  =====  =========  ===============================================

2.3 North edge
--------------

Table 3 lists the north ports. There are no ``AWPROT`` and ``ARPROT``
inputs.

.. table:: Table 3. North ports

   ====================  ===  =====  ============  =========================================
   port                  dir  width  clock         description
   ====================  ===  =====  ============  =========================================
   ``axi_clk``           in   1                    AXI clock, ``clk`` divided by 2
   ``axi_rst_n``         in   1                    AXI reset
   ``s_axi_awaddr``      in   16     ``axi_clk``   write byte address
   ``s_axi_awvalid``     in   1      ``axi_clk``
   ``s_axi_awready``     out  1      ``axi_clk``
   ``s_axi_wdata``       in   32     ``axi_clk``
   ``s_axi_wstrb``       in   4      ``axi_clk``
   ``s_axi_wvalid``      in   1      ``axi_clk``
   ``s_axi_wready``      out  1      ``axi_clk``
   ``s_axi_bresp``       out  2      ``axi_clk``   00 OKAY, 10 SLVERR
   ``s_axi_bvalid``      out  1      ``axi_clk``
   ``s_axi_bready``      in   1      ``axi_clk``
   ``s_axi_araddr``      in   16     ``axi_clk``   read byte address
   ``s_axi_arvalid``     in   1      ``axi_clk``
   ``s_axi_arready``     out  1      ``axi_clk``
   ``s_axi_rdata``       out  32     ``axi_clk``
   ``s_axi_rresp``       out  2      ``axi_clk``   00 OKAY, 10 SLVERR
   ``s_axi_rvalid``      out  1      ``axi_clk``
   ``s_axi_rready``      in   1      ``axi_clk``
   ====================  ===  =====  ============  =========================================

2.4 South edge
--------------

Table 4 lists the south ports.

.. table:: Table 4. South ports

   ==================  ===  =====  =============  ===================================================
   port                dir  width  clock          description
   ==================  ===  =====  =============  ===================================================
   ``test_clk``        in   1                     test clock, 400 MHz, asynchronous to ``clk``
   ``test_rst_n``      in   1                     test reset, released on a falling ``test_clk`` edge
   ``test_mode``       in   1                     static, selects the shift clocks
   ``scan_en``         in   1                     static in a mode, scan enable
   ``scan_in``         in   20     ``test_clk``   scan-in channels
   ``scan_out``        out  20     ``test_clk``   scan-out channels, 0 in the RTL
   ``mbist_mode``      in   1                     static, selects memory BIST
   ``mbist_done``      out  1                     static level, BIST finished
   ``mbist_fail``      out  8                     static level, bit t set when the SRAM of tile t failed
   ==================  ===  =====  =============  ===================================================

3 Tile ports
============

Table 5 lists the ports of ``keygen_tile``. Inputs are on the west edge and
outputs on the east edge. The tile port ``clk`` carries ``clk`` in func and
``shift_clk`` in shift.

.. table:: Table 5. Tile ports

   ======================  ===  =====  ====  ========================================================
   port                    dir  width  edge  description
   ======================  ===  =====  ====  ========================================================
   ``clk``                 in   1      west  clock
   ``rst_n``               in   1      west  core reset, already synchronous to ``clk``
   ``fld_data``            in   512    west  field bus from the R2 bank
   ``fld_valid``           in   1      west  R2 valid, loads the input registers
   ``profile_word``        in   256    west  SRAM read data
   ``cfg_addr``            in   7      west  config register address
   ``cfg_wdata``           in   16     west  config write data
   ``cfg_write``           in   1      west  config write strobe
   ``scan_in``             in   5      west  chain inputs, not registered
   ``scan_en``             in   1      west  scan enable, not registered
   ``key_data``            out  256    east  key
   ``key_level_valid``     out  8      east  level valids
   ``cfg_rdata``           out  16     east  readback of the addressed config register
   ``scan_out``            out  5      east  chain outputs, tied 0 in the RTL
   ======================  ===  =====  ====  ========================================================

Every data input is registered in the tile, except the reserved bits 255:233
of ``profile_word``, which the tile does not use. The tile registers ``rst_n``
once into a local reset flop, so its logic is reset one cycle after the reset
reaches the tile port. ``fld_data`` and ``profile_word`` are captured when
``fld_valid`` is 1. A ``cfg_write`` sampled at one edge writes the register at
the next edge. ``cfg_rdata`` shows the register addressed by ``cfg_addr`` one
edge after the edge that sampled the address. ``key_data`` and
``key_level_valid`` change three edges after the tile input registers capture
a header.

4 Field and key timing
======================

A header is presented on ``fld_data``, ``fld_profile`` and ``fld_valid`` in
cycle 0 and sampled at the rising edge that ends it. Its key is on
``key_data`` and ``key_level_valid`` during cycle 7, after the seventh rising
edge, for every profile and every tile. A header can be presented in every
cycle. ``fld_data`` and ``fld_profile`` are ignored in cycles with
``fld_valid`` low.

The level valids follow these rules:

* ``key_level_valid`` is 0 in every cycle that carries no header, in reset
  and in mbist.
* In a cycle that carries a header, the level valids are those of section 5.
  A header whose profile is not keyed in a tile gives 0 in all eight valids of
  that tile.

``key_data`` carries the computed key of every header, keyed or not. In a
cycle without a header it holds the key of the last header. After a core
reset it is unspecified until the first header reaches the east edge.

5 Key function
==============

This section gives the key of one tile for one header. X is the 256-bit
crossbar output, with byte i at X[8i+7:8i]. Slot s (0 to 15) is bits
[16s+15:16s], and half h (0 or 1) is bits [128h+127:128h]. The fields of the
profile word are those of the specification, section 4. The steps are applied
in this order:

1. Crossbar. X[8i+7:8i] = ``fld_data``\ [8 select[i] + 7 : 8 select[i]].

2. Prefix mask. For each half, L = min(length[h], 128) when prefix enable[h]
   is 1, and L = 128 when it is 0. The half keeps bits 128h+127 down to
   128h+128-L and clears the rest. The result is M.

3. Range replacement. For each enabled encoder e, v is slot slot[e] of X, the
   unmasked value. The index is the lowest i in 0 to 14 with v < b[e][i]
   (unsigned), or 15 if there is none. The code is {index[3:0], 12'h000}. A
   slot named by one or more enabled encoders takes the code of the
   lowest-numbered of them. Every other slot keeps its value in M. The result
   is R. The boundaries need not be sorted, and equal or unsorted boundaries
   give the index by the same rule.

4. Key split. For a half with split enable[h] = 1, A is the half of R read as
   a 128-bit address with A[j] = R[128h+127-j], so address bit 0 is the most
   significant bit of the half. With D(k) = min(d[h][k], 128) for the depths
   k = 0 to 3, level k starts at S(0) = 0 and S(k) = D(k-1), and ends before
   D(k). Bit 31-j of the level k key is A[S(k)+j] for j < min(D(k) - S(k), 32)
   and 0 otherwise, so a level longer than 32 bits keeps its first 32 bits and
   an empty level (D(k) at most S(k)) is 0. The level k key is placed at bits
   [128h+127-32k -: 32]. Level valid 4h+k is keyed and (D(k) > S(k)) and
   (L > S(k)).

5. No split. For a half with split enable[h] = 0, the key half is R
   unchanged. Level valid 4h is the keyed bit and level valids 4h+1 to 4h+3
   are 0.

Software is expected to program depths in order and at most 32 apart. Other
values give the result defined above.

6 Register map
==============

6.1 Address map
---------------

The slave decodes a 16-bit byte address with 32-bit data. Address bits 1:0
are ignored. Table 6 gives the address map.

.. table:: Table 6. Address map

   ========================  =========  ======  ===============================================
   address                   name       access  contents
   ========================  =========  ======  ===============================================
   0x0000                    ID         RO      0x4B47_01_TT, TT = ``TILES``
   0x0004                    STATUS     RO/W1C  command and BIST status, Table 7
   0x0008                    COMMAND    RW      SRAM command, Table 8
   0x0020 + 4j, j = 0..7     DATA j     RW      staging word bits [32j+31:32j]
   0x1000 + 0x200t + 4a      TCFG t, a  RW      tile t config register a, bits 15:0
   any other address                            SLVERR, read data 0
   ========================  =========  ======  ===============================================

ID reads 0x4B470108 at eight tiles. A write to ID is ignored and answered
OKAY. DATA j has no reset and is undefined until it is written or loaded by
a read command, and after a scan shift. A write command writes an undefined
value into the bits of each DATA j that is undefined, even where a read of
DATA j has returned a value. TCFG covers a = 0 to 127 for t = 0 to 7, and its bits 31:16
read 0.

6.2 STATUS
----------

Table 7 gives the STATUS fields. Bits not listed read 0 and ignore writes.

.. table:: Table 7. STATUS (0x0004)

   =======  ==========  ======  ===========  ============================================================
   bits     field       access  reset        meaning
   =======  ==========  ======  ===========  ============================================================
   0        BUSY        RO      0 (core)     a command is pending
   1        ABORTED     W1C     0 (AXI)      a core reset dropped a pending command, sticky
   8        MBIST_DONE  RO      0 (core)     ``mbist_done``
   23:16    MBIST_FAIL  RO      0 (core)     ``mbist_fail``
   =======  ==========  ======  ===========  ============================================================

BUSY is cleared by a core reset and not by an AXI reset. ABORTED is cleared
by an AXI reset and by writing 1 to bit 1, and set by a core reset that finds
BUSY at 1. A core reset with no command pending leaves it unchanged. If the
AXI reset is in effect at or after the edge at which the core reset takes
effect, ABORTED reads 0 after both.
MBIST_DONE and MBIST_FAIL are 0 while ``mbist_mode`` is 0.

6.3 COMMAND
-----------

Table 8 gives the COMMAND fields. A write starts a command. A read returns
the last accepted command.

.. table:: Table 8. COMMAND (0x0008)

   =======  ========  ======  ===========  ==============================================
   bits     field     access  reset        meaning
   =======  ========  ======  ===========  ==============================================
   0        WRITE     RW      0 (core)     1 writes the staging word, 0 reads the word
   10:8     TILE      RW      0 (core)     tile, below ``TILES``
   21:16    PROFILE   RW      0 (core)     profile ID, the SRAM word address
   =======  ========  ======  ===========  ==============================================

Other bits read 0 and ignore writes. A write command writes DATA 0 to DATA 7
as one 256-bit word, DATA j at bits [32j+31:32j] of the profile word. A read
command loads the SRAM word into DATA 0 to DATA 7, and BUSY clears once they
hold it.

6.4 Tile configuration registers
--------------------------------

TCFG t, a reaches register a of tile t over the tile config bus. A TCFG write
is acknowledged only after the top's config-bus registers hold it. Table 9
gives the register addresses, with e = 0 to 3, i = 0 to 14, h = 0 to 1 and
k = 0 to 3.

.. table:: Table 9. Tile configuration registers

   ====================  =========  =====  =========  ==============================================
   address a             register   width  reset      notes
   ====================  =========  =====  =========  ==============================================
   16e + i               b[e][i]    16     0 (core)   boundary i of range encoder e
   16e + 15                                           unused, reads 0, writes ignored
   64 + 4h + k           d[h][k]    8      0 (core)   depth k of half h, bits 15:8 read 0
   72 to 127                                          unused, reads 0, writes ignored
   ====================  =========  =====  =========  ==============================================

7 Response rules
================

A write is accepted when both its AW and W handshakes are done. Every access
gets OKAY unless a rule of Table 10 applies. An access refused
with SLVERR has no effect, and a refused read returns 0. Write strobes are
honoured per byte in DATA j. COMMAND, STATUS and TCFG take the whole word
whatever the strobes.

.. table:: Table 10. SLVERR rules

   ==================================  ================================================================
   access                              SLVERR when
   ==================================  ================================================================
   any                                 the address is not in Table 6
   COMMAND write                       ``mbist_mode`` or ``test_mode`` is 1, a command is pending, or
                                       TILE is not below ``TILES``
   DATA j write                        a command is pending
   TCFG t read or write                t is not below ``TILES``, or ``test_mode`` is 1
   any accepted access                 a core reset takes effect before the access is answered
   ==================================  ================================================================

TCFG accesses are allowed in mbist. Reads of COMMAND, STATUS and DATA j are
allowed while a command is pending.

The slave serves one transfer at a time and holds at most one write and one
read outstanding, with its readies low otherwise. AW and W can arrive in
either order or together. The response time is not fixed by this
specification, and software must wait for ``s_axi_bvalid`` or
``s_axi_rvalid``.

8 Requests that meet
====================

Table 11 gives the outcome wherever two requests can meet on one address or
resource. Where the order is free, the table says so, and both outcomes are
correct. A header enters after a response when the ``clk`` edge that samples
it comes after the edge that raises that response's BVALID or RVALID.

.. table:: Table 11. Outcomes of requests that meet

   ===========================================  ===================================================================
   case                                         outcome
   ===========================================  ===================================================================
   header and SRAM command on one               The command runs in the first cycle in which R1 holds no valid
   profile word                                 header. Headers captured in R1 before that cycle read the old
                                                word, headers captured after it read the new word. A word is
                                                written whole, so no header sees part of a write. A header that
                                                enters after BUSY reads 0 reads the new word. An accepted
                                                command is pending before its BVALID rises, so it runs at the
                                                latest in the first cycle after that edge in which R1 holds no
                                                valid header.
   header in every cycle and a command          The command waits without bound with BUSY at 1, and runs in
                                                the first cycle with no header in R1.
   header and a boundary or depth write         A header uses the old or the new value of each register, decided
                                                by the cycle in which it reaches the stage that reads it (edge 5
                                                for boundaries, edge 6 for depths). Which headers in flight see
                                                the new value is free. Every header that enters after the
                                                write's BVALID uses the new value.
   write and read waiting in one cycle          The write is served first, so a read of the same address returns
                                                the written value. A read and a write that are outstanding
                                                together otherwise are served in either order.
   second COMMAND write while one is pending    SLVERR. The pending command and COMMAND are unchanged.
   DATA j write while a command is pending      SLVERR. The register is unchanged.
   DATA j read during a read command            Returns the old or the loaded value, the order is free. After
                                                BUSY reads 0 it returns the loaded value.
   COMMAND write in mbist or test mode          SLVERR. No SRAM is accessed.
   TCFG access and a pending command            Independent. The order between them is free.
   core reset and a pending command             The command is dropped, BUSY clears and ABORTED is set. The SRAM
                                                word is unchanged. If the reset takes effect at the edge on which
                                                the command runs, the word is written whole or not at all, and
                                                ABORTED can be either value. A read command is dropped at that
                                                edge, and DATA 0 to DATA 7 keep their value.
   core reset and a read command whose SRAM     The word is still loaded into DATA 0 to DATA 7, BUSY stays 1
   read has run                                 until it is, and ABORTED is set. This holds with or without an
                                                AXI reset, in any order.
   core reset and a command already done        The result stands. ABORTED is unchanged.
   AXI reset and a pending command              The command stays pending, runs and completes. BUSY and the
                                                DATA write protection stay until it does.
   AXI reset and an access in flight            The access may or may not take effect, the order is free. Its
                                                response is dropped.
   core reset and an accepted AXI access        SLVERR, with no effect, if the reset takes effect before the
                                                access is answered, which includes every transfer accepted
                                                while the core is in reset (section 9.1). An access answered
                                                before the reset keeps its response. For an access in flight
                                                as the reset takes effect, the order is free.
   header during core reset or in mbist         Ignored. No key valid is given for it.
   ===========================================  ===================================================================

9 Resets
========

9.1 Synchronization
-------------------

Each reset passes through its own two-flop ``reset_sync`` on its own clock
(``rst_n`` on ``clk``, ``axi_rst_n`` on ``axi_clk``, ``test_rst_n`` on
``test_clk``). Assertion and release are both synchronized. Count the first
rising edge of the domain's clock that samples the pin at its new level as
edge 0. The registers of the AXI and test domains are then reset from edge 2
while the reset is asserted, and after a release they run normally from
edge 2. The core domain's registers take the reset through one more
register in each zone, so they are reset from edge 3 and run normally from
edge 3 after a release. The tile logic follows the core reset one cycle later
again, because the tile registers its reset (section 3). A reset must be held low for at least eight cycles of
its clock. With a shorter core reset, a transfer accepted at the edge given below
can reach the configuration access after the reset has ended and be served
normally. In ``test_mode`` the synchronizers are bypassed, so each pin drives its
domain's reset directly, and the core reset still passes the zone registers,
from edge 1.

``fld_valid`` is ignored during a core reset, and after a core release the
header sampled at edge 3 is the first one accepted. ``s_axi_awready``,
``s_axi_wready`` and ``s_axi_arready`` are low during an AXI reset, and after
an AXI release the first access is served normally. The slave samples the
synchronized core reset on its own clock, so during a core reset its readies
are low from the first ``axi_clk`` edge after the edge at which the reset
takes effect, and a transfer accepted at that edge ends with SLVERR and has
no effect. The readies rise again within one ``axi_clk`` cycle after the
release takes effect.

9.2 One domain alone
--------------------

Table 12 gives what a reset of one domain does while the others run.

.. table:: Table 12. Reset of one domain

   ==============  ============================================================================
   reset           effect
   ==============  ============================================================================
   ``rst_n``       Clears the valids, so headers in flight are dropped and ``key_level_valid``
                   is 0. Clears every boundary and depth, BUSY, COMMAND and the BIST status.
                   Drops a pending command and sets ABORTED. AXI readies fall and accesses
                   end as section 9.1 and Table 11 give. SRAM contents and DATA j are kept.
                   The AXI slave keeps running.
   ``axi_rst_n``   Clears the slave's channels and ABORTED. A pending command stays pending
                   and completes. A transfer in flight may or may not take effect and its
                   response is dropped. Headers and keys are not affected.
   ``test_rst_n``  Resets the shift-phase divider only. In func and mbist it has no effect at
                   the other ports.
   ==============  ============================================================================

``test_rst_n`` must be released on a falling edge of ``test_clk``. In shift
it is timed at its pin against that edge, with an input delay of at most
0.5 ns, and the first ``test_clk`` rising edge after the release is an A edge
(``shift_a`` rises).

10 Modes
========

``test_mode`` and ``mbist_mode`` change only while ``rst_n``, ``axi_rst_n``
and ``test_rst_n`` are all asserted.

In mbist (``mbist_mode`` = 1) the BIST starts after the core reset is
released. Counting the cycle after edge 0 of the core reset's release
(section 9.1) as cycle 1, ``mbist_done`` is high by cycle 1,290 at the
latest. ``mbist_fail`` bit t is set when the SRAM
of tile t returned a wrong word. ``mbist_done`` and ``mbist_fail`` are
cleared by the core reset and held at 0 while ``mbist_mode`` is 0, and
otherwise hold their values. A core reset with ``mbist_mode`` still high runs
the BIST again after the release. Both outputs are static levels to the
tester. Headers are ignored and COMMAND writes get SLVERR. SRAM contents are
undefined after BIST.

In shift (``test_mode`` = 1, ``scan_en`` = 1) the ``clk`` and ``axi_clk``
pins must be held still. The field and AXI inputs are held by the tester, and
the key and AXI outputs are ignored. ``scan_in[c]`` is sampled by the first
flop of chain A_c at the A edges and of chain B_c at the B edges of
``test_clk``. ``scan_out[c]`` changes at each ``test_clk`` rising edge. After
an A edge it carries the bit that A_c shifted out at the previous A edge, and
after a B edge the bit that B_c shifted out at the previous B edge. Scan data
never writes an SRAM. The scan description delivered with the netlist gives
the chains, their lengths and the order of the channels.

11 Clock requirements
=====================

``axi_clk`` must be ``clk`` divided by 2, made by the chip and aligned to it
within the pin skew limit of the integration notes, section 2. ``test_clk`` is
asynchronous to ``clk``. The port delays that the block assumes are given in
the specification, section 14.
