=====================
Biobio-SBR interface
=====================

This is what is seen at the ports of ``sbr_top`` and ``sbr_layer`` and in
the registers of the AXI4-Lite slave and the TAP, with the outcome wherever
two requests meet on one address or resource. The design behind it is in the
specification.

A stream transfer happens on a ``clk`` edge at which valid and ready are
both high. Every source keeps valid, data and the side-band bits stable
until its transfer. The block does the same on its outputs, except while
the logic behind them is in reset. Every top port is registered next to its
pin, and a ready input may feed the enable of the output register that it
qualifies. Every partition port is registered inside the partition.

Top ports
=========

.. list-table:: Clocks, resets and test
   :header-rows: 1
   :widths: 20 6 8 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 941 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ctl_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, 1882 ps, rising edges aligned with ``clk``
   * - ``ctl_rst_n``
     - in
     - 1
     - async
     - AXI4-Lite slave reset, active low
   * - ``tck``
     - in
     - 1
     -
     - TAP clock, 20 ns, asynchronous
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in the scan modes, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - 1 shifts the chains, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 32
     - ``clk``
     - chain inputs
   * - ``scan_out``
     - out
     - 32
     - ``clk``
     - chain outputs

.. list-table:: C-plane and U-plane (AXI4-Stream, west edge)
   :header-rows: 1
   :widths: 20 6 8 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``cp_tvalid``
     - in
     - 1
     - ``clk``
     - C-plane beat valid
   * - ``cp_tready``
     - out
     - 1
     - ``clk``
     - C-plane ready, a flop
   * - ``cp_tdata``
     - in
     - 64
     - ``clk``
     - C-plane beat
   * - ``cp_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a section's packet
   * - ``up_tvalid``
     - in
     - 1
     - ``clk``
     - U-plane beat valid
   * - ``up_tready``
     - out
     - 1
     - ``clk``
     - U-plane ready, a flop
   * - ``up_tdata``
     - in
     - 256
     - ``clk``
     - one PRB, or nothing for a marker
   * - ``up_tuser``
     - in
     - 30
     - ``clk``
     - layer, parity, symbol, section, index and flags

.. list-table:: Readout (one port a layer, N = 0 to 3, east edge)
   :header-rows: 1
   :widths: 20 6 8 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``ifftN_valid``
     - out
     - 1
     - ``clk``
     - quad valid
   * - ``ifftN_ready``
     - in
     - 1
     - ``clk``
     - iFFT ready
   * - ``ifftN_data``
     - out
     - 128
     - ``clk``
     - one quad, no reset
   * - ``ifftN_last``
     - out
     - 1
     - ``clk``
     - last quad of the symbol (q = 3N - 1), 0 after reset
   * - ``ifftN_user``
     - out
     - 4
     - ``clk``
     - symbol number, 0 to 13, no reset

``ifftN_data`` and ``ifftN_user`` are defined only with ``ifftN_valid``.

.. list-table:: Uplink pass-through (north in, south out)
   :header-rows: 1
   :widths: 20 6 8 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``ul_in_valid``
     - in
     - 1
     - ``clk``
     - beat valid
   * - ``ul_in_data``
     - in
     - 512
     - ``clk``
     - beat
   * - ``ul_out_valid``
     - out
     - 1
     - ``clk``
     - ``ul_in_valid`` two cycles later
   * - ``ul_out_data``
     - out
     - 512
     - ``clk``
     - ``ul_in_data`` two cycles later

The pass-through has no ready. It delays valid and data by exactly two
``clk`` cycles in ``func`` and ``mbist``, whatever the reassembler does.
Only ``rst_n`` affects it, and ``ul_out_data`` is to be read only with
``ul_out_valid``.

.. list-table:: AXI4-Lite slave (south edge)
   :header-rows: 1
   :widths: 20 6 8 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - ``ctl_clk``
     - write address handshake
   * - ``s_axil_awaddr``
     - in
     - 12
     - ``ctl_clk``
     - write byte address
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - ``ctl_clk``
     - write data handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - ``ctl_clk``
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``ctl_clk``
     - byte strobes
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - ``ctl_clk``
     - write response handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - ``ctl_clk``
     - OKAY 00, SLVERR 10, DECERR 11
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - ``ctl_clk``
     - read address handshake
   * - ``s_axil_araddr``
     - in
     - 12
     - ``ctl_clk``
     - read byte address
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - ``ctl_clk``
     - read data handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - ``ctl_clk``
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - ``ctl_clk``
     - as ``s_axil_bresp``

.. list-table:: TAP (south edge)
   :header-rows: 1
   :widths: 20 6 8 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``tap_tms``
     - in
     - 1
     - ``tck``
     - test mode select, sampled on the rising edge
   * - ``tap_tdi``
     - in
     - 1
     - ``tck``
     - test data in, sampled on the rising edge
   * - ``tap_tdo``
     - out
     - 1
     - ``tck``
     - test data out, changes on the falling edge, 0 outside Shift-IR
       and Shift-DR

Formats
=======

U-plane beat
------------

.. list-table:: ``up_tdata``
   :header-rows: 1

   * - Bits
     - Field
   * - [18k+8:18k]
     - I mantissa of RE k (k = 0 to 11), 9-bit two's complement
   * - [18k+17:18k+9]
     - Q mantissa of RE k, 9-bit two's complement
   * - [219:216]
     - exponent e, shared by the PRB
   * - [255:220]
     - unused

Each component is decompressed to ``(sext32(m) << e)[15:0]``: the mantissa
is sign-extended, shifted left by the exponent and cut to its low 16 bits.

.. list-table:: ``up_tuser``
   :header-rows: 1

   * - Bits
     - Field
   * - [1:0]
     - layer
   * - [2]
     - slot parity
   * - [6:3]
     - symbol number, 0 to 13
   * - [18:7]
     - section ID
   * - [27:19]
     - index k of the PRB within its section
   * - [28]
     - end of symbol: this beat is the layer's last for the symbol
   * - [29]
     - marker: no PRB, ends the symbol (end of symbol implied)

C-plane packet
--------------

One packet describes one section and ends with ``cp_tlast``. It is one
header beat, followed by one beat for extension 1 or by one beat a range for
extension 2.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - [11:0]
     - section ID
   * - [13:12]
     - layer
   * - [21:14]
     - slot number (its bit 0, ``cp_tdata[14]``, is the parity)
   * - [25:22]
     - start symbol
   * - [29:26]
     - number of symbols, 1 to 14, with start + number at most 14
   * - [38:30]
     - start PRB (extensions 0 and 1)
   * - [47:39]
     - PRB count (extension 0)
   * - [55:48]
     - compression header: udIqWidth [55:52] must be 9, udCompMeth [51:48]
       must be 1 (BFP)
   * - [57:56]
     - extension type: 0 contiguous, 1 RBG bitmap, 2 range list, 3 invalid
   * - [58]
     - repetition
   * - [62:59]
     - range count, 1 to 15 (extension 2)
   * - [63]
     - unused

.. list-table:: Extension beats
   :header-rows: 1

   * - Extension
     - Bits
     - Field
   * - 1
     - [27:0]
     - RBG mask, bit 0 the first RBG
   * - 1
     - [30:28]
     - RBG size code, 0 to 4 for 1, 2, 4, 8 and 16 PRBs
   * - 2
     - [8:0]
     - start PRB of the range
   * - 2
     - [17:9]
     - PRB count of the range, at least 1

Fields that the extension type does not use are ignored. The list of PRBs
that a section allocates, and the rule that gives the k-th PRB of a section
the k-th entry of that list, are in the specification, section Mask
expansion.

Readout quad
------------

Quad q of a symbol holds quad q mod 3 of PRB floor(q/3), that is REs
4(q mod 3) to 4(q mod 3) + 3. RE j of the quad is at ``[32j+31:32j]``, with
I in the low 16 bits and Q in the high 16. A quad of a PRB that was not
written in the symbol is all zeros. Each port sends quads 0 to 3N - 1 of
each finished symbol in order, with ``ifftN_last`` on the last and the
symbol number on ``ifftN_user``, and sends the symbols of its layer in the
order in which they finished. A symbol carries the symbol number of the
beat that ended it. A repeated symbol is followed by its copy symbol, in
which the PRBs without the repetition flag are zeros, and which carries the
source symbol's number plus one (13 wraps to 0).

Source rules
------------

The outcomes below assume that the sources keep these rules.

* Symbol numbers are 0 to 13. A PRB with a higher number is dropped as
  having no descriptor, but a marker is not checked.
* Every layer ends every symbol with exactly one end of symbol, on a PRB
  beat or on a marker, and a layer that sends no PRB in a symbol sends its
  marker. The copy symbol of a repeated layer is sent as its marker.
* The beats of one layer come in symbol order, and no beat of a symbol
  follows its end. The block delimits a layer's symbols by their ends
  alone, so a beat after an end of symbol belongs to the next symbol
  whatever its symbol number.
* The C-plane packet of a section precedes its U-plane PRBs. With the
  C-plane writer idle and the section's table open, a PRB taken at ``up_``
  at the edge that takes the packet's last beat at ``cp_`` is dropped as
  having no descriptor (UP_NODESC). For extensions 0 and 1 a PRB taken from
  the next ``clk`` edge on finds its descriptor. The writer takes a range
  beat at most every second edge and writes each range before the
  descriptor, so for extension 2 the PRB finds its descriptor from the
  second edge after the last beat for one range, the third for two and the
  fourth for three or more. A PRB taken before that edge is dropped as
  having no descriptor unless a stall holds its lookup. A packet ahead in
  the skid buffer or in the writer adds the edges until the writer is free.
  The writer takes a header at the earliest at the third edge after the one
  at which it took the last beat of the packet ahead, or the fourth after a
  range-list packet, so a packet sent right behind one of extension 0 or 1
  adds two edges to the spacing and one of extension 2 with one range three.
  A range entry waits for the range-list table while the U-plane prefetches
  from it, and each cycle of waiting adds one edge. Range-list PRBs taken at
  every edge up to the m-th after the last beat make it wait m + 1 cycles.
  An entry that has waited 15 cycles takes the table in the next cycle,
  which holds the lookups too, so with no walk running the wait adds at most
  14 edges. A packet that opens a free table adds three edges for extensions
  0 and 1. A range-list packet that opens a free table holds its ranges and
  writes them after the opening, and its PRBs find the descriptor from the
  21st edge after the last beat whatever its range count. Each cycle in
  which one of its held ranges waits for the range-list table adds one
  edge, as for the ranges of a packet that opens no table.
* After ``rst_n`` the C-plane stream starts at a packet boundary and each
  layer at a symbol boundary.
* Slot numbers count up by one from each slot to the next, modulo 256,
  slots without sections included. Each layer sends its slots in that order.
* After ``rst_n`` no layer sends a symbol of a slot older than the slot of
  the first well-formed C-plane packet. No table moves on by itself before
  that packet, so until then each layer ends at most seven slots of each
  parity.
* A layer ends at most six slots of a parity beyond the slot that the
  parity's table holds. The table moves on by itself once every layer has
  ended the slot after the one that it holds, so this limits how far the
  layers are apart, and a run of slots without sections may be of any
  length. Ends beyond the limit are not counted, so the table later waits
  for ends that have already passed, and the C-plane stops until
  ``rst_n``.
* A packet that opens a table is for a slot at most nine slots of its
  parity after the one that the table holds. This
  matters only when the C-plane runs ahead of the U-plane over slots
  without sections. With a longer step an end is lost at the counts' lower
  limit, the table is then freed one slot of the parity early, and PRBs can
  meet the next slot's descriptors.

Partition ports
===============

.. list-table:: ``sbr_layer``
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and core reset pin (own synchronizer inside)
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - segment ends, stitched in the netlist (the RTL ties ``scan_out``
       low)
   * - ``prb_valid``
     - in
     - 1
     - feed beat for this layer
   * - ``prb_data``
     - in
     - 384
     - RE r at ``[32r+31:32r]``, I low, Q high, ignored for a marker
   * - ``prb_sym``
     - in
     - 4
     - symbol number, 0 to 13
   * - ``prb_addr``
     - in
     - 9
     - PRB address, 0 to N - 1, ignored for a marker
   * - ``prb_rep``
     - in
     - 1
     - the PRB is repeated in symbol ``prb_sym`` + 1 (13 to 0)
   * - ``prb_eos``
     - in
     - 1
     - last beat of symbol ``prb_sym``
   * - ``prb_marker``
     - in
     - 1
     - no PRB, ends symbol ``prb_sym`` (the top sends ``prb_eos`` 1 and
       ``prb_rep`` 0 with it, and the partition ends the symbol whatever
       ``prb_eos`` is)
   * - ``prb_credit``
     - out
     - 1
     - one-cycle pulse for each input buffer entry that leaves
   * - ``ifft_valid``, ``ifft_ready``
     - out, in
     - 1
     - readout handshake
   * - ``ifft_data``
     - out
     - 128
     - quad, as at the top
   * - ``ifft_last``
     - out
     - 1
     - last quad of the symbol, 0 after reset
   * - ``ifft_sym``
     - out
     - 4
     - symbol number, 0 after reset
   * - ``bist_mode``
     - in
     - 1
     - BIST select, registered: from the next cycle the banks take the BIST
       engine's inputs, and the partition's storage and readout are held in
       reset, except for the quad in the readout register. It is 0 in
       the last cycle in which the partition's reset holds its logic: the
       top's select register, which drives it, is cleared by the same core
       reset pin through a synchronizer of the same kind, whose release
       comes within one edge of the partition's, and it loads the select
       only at the edge after its release
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse that starts the engine one cycle later, taken only
       while the registered ``bist_mode`` is 1. A pulse in the cycle in
       which ``bist_mode`` rises is taken.
   * - ``bist_done``
     - out
     - 1
     - level, set at the end of the run, cleared by ``bist_start`` or by
       ``bist_mode`` low
   * - ``bist_fail``
     - out
     - 8
     - fail flag of each bank, valid with ``bist_done``
   * - ``cfg_num_prb``
     - in
     - 9
     - N, 1 to 273, registered without reset

The feed has no ready. The top sends a beat only while it holds a credit
for the layer, and the partition takes every beat with ``prb_valid`` high.
It does not check ``prb_addr`` against N, nor its input buffer for
overflow. After its own reset ends, and after the registered ``bist_mode``
falls, a partition returns its six credits as pulses on ``prb_credit`` at
its first six edges, and from then on one pulse for each entry that leaves
its input buffer. Beats taken while the registered ``bist_mode`` is 1 are
discarded and not credited, and the top holds its counter at zero over the
same cycles. After the registered ``bist_mode`` has been 1, no beat comes
until the next core reset, since the core must be reset before traffic
(Where requests meet, BIST select set during traffic). A pulse for an
entry that leaves during the first six cycles is added at the end of the
run. A PRB that arrives in a copy symbol is credited and not written,
and its ``prb_rep`` is ignored, so the next symbol is a plain one.
``ifft_ready`` comes from the ready flop of the top's skid buffer next to
the partition, and the partition may use it in the same cycle.
``ifft_data`` has no reset and is to be read only with ``ifft_valid``.
``cfg_num_prb`` is static while symbols are in flight. The partition's
BIST select for case analysis is ``bist_mode_q``, the register of
``bist_mode``.

Registers
=========

The AXI4-Lite registers are 32 bits wide at byte addresses. They live in
the core domain.

.. list-table::
   :header-rows: 1
   :widths: 9 14 17 12 48

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - read only
     - 0x5342_0100
     - block identifier
   * - 0x004
     - CONFIG
     - read, write
     - 0x0000_0111
     - [8:0] N, the PRBs a symbol, 1 to 273 (273 after reset)
   * - 0x008
     - STATUS
     - read only
     - 0
     - [1:0] section table busy, bit n for parity n
   * - 0x010
     - CP_DUP
     - read, write clears
     - 0
     - [15:0] C-plane descriptors dropped as duplicates
   * - 0x014
     - CP_BAD
     - read, write clears
     - 0
     - [15:0] C-plane packets dropped as malformed
   * - 0x018
     - UP_NODESC
     - read, write clears
     - 0
     - [15:0] U-plane beats dropped for no valid descriptor
   * - 0x01C
     - UP_RANGE
     - read, write clears
     - 0
     - [15:0] U-plane PRBs dropped for an index beyond the allocation
   * - 0x020
     - UP_ADDR
     - read, write clears
     - 0
     - [15:0] U-plane PRBs dropped for an address at or above N
   * - 0x024
     - UP_COPY
     - read, write clears
     - 0
     - [15:0] U-plane PRBs dropped in a copy symbol

Bits not listed read as 0 and are ignored on write. Only
``s_axil_awaddr[11:2]`` and ``s_axil_araddr[11:2]`` are decoded, and the
byte offset is ignored. ``s_axil_wstrb`` is ignored except that a write
with all strobes 0 changes nothing. STATUS shows the busy flags of the
previous cycle. A table is busy from its opening until each layer has
passed the end of symbol 13 of the slot that the table holds, ends passed
before the opening included, as the specification, section C-plane writer,
gives. A table that has not been opened since reset is not busy.

The counters saturate at 0xFFFF. Each counts one for each dropped beat or
packet, for the reason that the specification, section Drops, gives. The
register block registers each drop pulse once and counts it at the next
edge. A clearing write served at that edge wins, and the drop is not
counted.

.. list-table:: Write responses
   :header-rows: 1

   * - Target
     - ``wstrb`` = 0
     - ``wstrb`` not 0
   * - unmapped address
     - DECERR
     - DECERR
   * - ID, STATUS
     - SLVERR
     - SLVERR
   * - CONFIG
     - OKAY, no change, whatever the data
     - OKAY and N written when the whole 32-bit ``wdata`` is 1 to 273,
       else SLVERR and no change (0x0001_0005 is refused)
   * - a counter
     - OKAY, no change
     - OKAY and the counter cleared

The address is checked first, so an unmapped address answers DECERR for a
write whatever its strobes. A read of a mapped address answers OKAY with
the register's value. A read of an unmapped address answers DECERR with
data 0.

The AW, W and AR channels each enter the slave through a two-entry skid
buffer at the pins. ``s_axil_awready``, ``s_axil_wready`` and
``s_axil_arready`` are the skid buffers' ready flops. Each stays high while
its buffer has room, during a transaction too, so up to two requests a
channel can wait. ``s_axil_bready`` and ``s_axil_rready`` qualify the B and
R output registers directly.

The slave serves reads and complete writes one at a time, in the order of
their handshakes at the pins. A write counts from the edge at which both
its parts have been taken, in either order or together. A read goes first
when it arrives at the same edge as a write. The slave crosses each
transaction to the core with a request toggle and the held address and
data, and the core serves it at the first ``clk`` edge and returns an
acknowledge toggle.

With the core out of reset and no earlier transaction waiting,
``s_axil_rvalid`` rises at the third ``ctl_clk`` edge after the address
handshake, so a read takes four ``ctl_clk`` cycles from address to data.
``s_axil_bvalid`` rises at the third edge after the later of the AW and W
handshakes. ``s_axil_bresp``, ``s_axil_rresp`` and ``s_axil_rdata`` are
held with their valid until the master takes them. A read served after a
write's response returns the written value.

Each skid buffer is reset by ``ctl_rst_n`` and by the core's reset, so the
readies are low while the core is in reset. Requests that a core reset
clears from the skid buffers are counted for each channel and answered in
order with SLVERR (read data 0), without reaching the core. A channel's
ready stays low until those answers have been given. A write with one part
taken before a core reset and the other after it is answered with SLVERR.

TAP registers
=============

The TAP follows the IEEE 1149.1 state machine. Its instruction register is 4
bits and captures 0001. Every register shifts least significant bit first,
so bit 0 is the first bit on ``tap_tdo``.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
     - Length
   * - 0001
     - IDCODE (after reset)
     - device identification
     - 32
   * - 1000
     - MBIST_CTRL
     - MBIST control
     - 2
   * - 1001
     - MBIST_STATUS
     - MBIST status
     - 36
   * - 1111
     - BYPASS
     - bypass
     - 1
   * - others
     - BYPASS
     - bypass
     - 1

.. list-table:: IDCODE, value 0x1534_2001
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - [31:28]
     - version
     - 1
   * - [27:12]
     - part number
     - 0x5342
   * - [11:1]
     - manufacturer
     - 0
   * - [0]
     - fixed
     - 1

.. list-table:: MBIST_CTRL (written at Update-DR, captures {0, select})
   :header-rows: 1

   * - Bit
     - Field
   * - [0]
     - BIST select: the macros take the BIST engines' inputs, and ingress,
       partitions and readout stop and are cleared
   * - [1]
     - start, a pulse one ``tck`` period long at each update with this bit 1,
       captured as 0

.. list-table:: MBIST_STATUS (read only, captured at Capture-DR)
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - fail flags of ``u_layer0`` banks 0 to 7
   * - [15:8]
     - fail flags of ``u_layer1`` banks 0 to 7
   * - [23:16]
     - fail flags of ``u_layer2`` banks 0 to 7
   * - [31:24]
     - fail flags of ``u_layer3`` banks 0 to 7
   * - [32]
     - fail flag of section table 0
   * - [33]
     - fail flag of section table 1
   * - [34]
     - fail flag of the range-list table
   * - [35]
     - done

BYPASS captures 0. A fail flag is 1 for a macro that gave a wrong read.
The fail flags are captured only while the synchronized done is 1, and read
as 0 otherwise. Done is 1 when all five engines have finished, and is
cleared by ``rst_n``, while BIST select is 0, and by a new start, at the
third ``clk`` edge after the core's start pulse.

Both MBIST_CTRL bits are synchronized into ``clk``. Every update with the
start bit 1 starts a run if BIST select is 1 in the core two cycles after
the start leaves its synchronizer, which a select written in the same
update always is. Writing 11 in one update, or 01 and then 11, starts one
run, and writing 11 again starts a new one. A start written with select 0
is ignored. BIST takes 5,126 ``clk`` cycles from the core's start pulse,
which follows the update by five ``clk`` edges. A run therefore goes: write
MBIST_CTRL to 11, wait at least 5,200 ``clk`` cycles, read MBIST_STATUS and
check done and the fail flags, write MBIST_CTRL to 00, and reset the core
through ``rst_n``.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A readout read and a queued write to one bank in one cycle
     - The read goes first unless the bank's queue holds ``WQ_DEPTH``
       entries one cycle before the read edge. Then the write goes first,
       and the read is issued once the queue has room. Neither needs the
       other's word, so only timing changes.
   * - Two PRBs with one address in one symbol
     - The later one is read out. Once set in a symbol, the PRB's repeat bit
       stays set, and the copy symbol returns the later data.
   * - A PRB for a buffer whose symbol has ended and has not started its
       readout, with its writes still queued or not
     - The PRB waits at the input buffer head until that symbol's last pass
       has read past it. The partition's credits then run out and the
       ingress stalls for every layer behind it. No quad of the old symbol
       is changed.
   * - A PRB for a buffer that is being read
     - The PRB waits at the head until the last pass has read its three
       quads, and is written after. The old symbol is read out unchanged.
   * - The end of a symbol (a PRB with the flag or a marker) for a buffer
       that still holds a finished or reading symbol
     - The beat waits at the head until the old symbol's last pass has
       ended, so both symbols are read out, in order.
   * - A repeated symbol's copy marker
     - It leaves the input buffer head at once, without waiting for the
       source symbol's writes or its readout, and its credit returns then.
       The copy symbol is read from the source buffer after the source
       symbol, with zeros for PRBs that were not repeated.
   * - A PRB for a copy symbol
     - Dropped and counted in UP_COPY. If it carries the end of symbol, that
       is sent on as a marker. A PRB that reaches a partition in its copy
       symbol is taken and credited but not written.
   * - A duplicate descriptor (row already valid in the same slot)
     - Dropped and counted in CP_DUP. The first descriptor stays.
   * - Two sections of one layer whose IDs share the low six bits, in one
       slot
     - The second descriptor is a duplicate. PRBs of the second section
       find upper ID bits that differ and are dropped as UP_NODESC. The
       same holds when only the second section's C-plane packet was lost.
   * - One section ID on two layers
     - Two rows, no interaction.
   * - A PRB with more than one reason to be dropped
     - Counted once, for the first reason in the order UP_NODESC,
       UP_RANGE, UP_ADDR, UP_COPY. Nothing is written. An end of symbol
       that it carries is sent on as a marker, and the symbol is read out
       with zeros in place of the PRB.
   * - A header for a new slot while that parity's table is busy
     - A well-formed packet is taken whole and waits in the writer until
       the table is free. The table is then opened and the descriptor
       written. The packets behind it wait, and ``cp_tready`` falls once the
       skid buffer is full. U-plane traffic goes on.
   * - A malformed packet whose header carries a new slot number
     - Dropped and counted in CP_BAD, at its last beat. The table is not
       opened and not waited for, so the packets behind it are taken at
       once.
   * - A layer that ends a slot (symbol 13) before the packet that opens
       the slot's table
     - The end counts for that slot. The table is free once the other
       layers have ended the slot too. If every layer has ended it, the
       packet is late.
   * - A well-formed packet for a slot that every layer has ended, or for
       a slot behind the one that its parity's table holds (a late packet)
     - Dropped and counted in CP_BAD, at its last beat. It opens no table
       and waits for none, and the table's descriptors and counts are left
       as they were.
   * - Slots without sections between two slots of the same parity, any
       number of them
     - Their table is not opened, but every layer must end them before
       the next slot of the parity is free. Once every layer has ended the
       slot after the one that the table holds, the table moves on to that
       slot by itself, without clearing its rows.
   * - A layer that has ended the slot that its parity's table holds, while
       another layer has not (a layer ahead)
     - Its PRBs of that parity find no descriptor and are dropped as
       UP_NODESC until the table is opened for the slot that the layer is
       in. They never
       meet the held slot's descriptors. The lookup reads the layer's count
       with the beat in stage 1.
   * - A range-list packet that opens a busy table
     - Its ranges are held in the writer and written after the opening, so
       the old slot reads its own ranges to its end.
   * - The C-plane writer and a U-plane lookup on a section table
     - The writer goes first. Its decision cycle holds every lookup and
       its write cycle holds lookups of the same parity, so a packet costs
       at most two bubbles. For a packet that opens a table, the decision
       cycle comes after the opening, and the cycle in which the packet is
       judged holds no lookup. A lookup after the write cycle sees the new
       descriptor.
   * - The C-plane writer and a U-plane read on the range-list table in one
       cycle
     - A walk goes first, then a prefetch, then the writer. A range entry
       that has waited 15 cycles holds the U-plane stage 2 for one cycle
       and is written then, or when a running walk ends.
   * - A beat in the feed register for a layer without credit
     - The whole U-plane pipeline stalls, every layer included, until a
       credit returns.
   * - AXI4-Lite read and write to one register accepted in the same cycle
     - The read is served first and returns the old value.
   * - AXI4-Lite read and write accepted in different cycles
     - Served in the order in which they become complete, a write when both
       its address and data are taken. A read taken while a write still
       lacks one part is served first.
   * - AXI4-Lite requests on one channel while a transaction is served
     - Up to two wait in the channel's skid buffer and are served in
       order after it. The channel's ready falls when its buffer is full.
   * - A counter event and a clearing write in the same cycle
     - The clear wins and the counter reads 0 after. The edge that counts
       is the one at which the counter would take the registered drop
       pulse.
   * - Counter events of different counters in one cycle
     - Each counter counts its own.
   * - A CONFIG write while symbols are in flight
     - Not allowed. N is written only while no U-plane traffic has been
       sent since reset, or after every layer's last symbol has been read
       out. Otherwise the length of the symbols in flight is not specified.
   * - BIST select set during traffic
     - The top's tables switch to the BIST engine at the third ``clk`` edge
       after the TAP's Update-DR and the partitions' banks at the fourth,
       when the readouts stop issuing and loading. From the fifth edge
       ``cp_tready`` and ``up_tready`` are low, and the ingress, its credit
       counters and the partitions are cleared. Each synchronizer can add
       one edge. A quad already in a partition's readout register or in a
       readout skid buffer (at most five a port) is delivered, and
       ``ifftN_valid`` then stays low until traffic sent after the next core
       reset. The rest of the traffic in flight and every memory's contents
       are lost, and the core must be reset before traffic.
   * - ``rst_n`` while the TAP holds BIST select
     - The core reset clears the select register, so ``cp_tready`` and
       ``up_tready`` can be high for two cycles after the reset ends,
       until the held select has crossed again and stops the ingress. A
       source must not send while it holds BIST select. The partitions
       start returning their credits after the reset, and the returned
       select clears them and the top's counters again on one edge. The run
       starts again only when the TAP writes the start bit again.
   * - BIST select cleared during a run
     - Each level's macros return to the functional logic in the cycle in
       which its BIST select falls, and its engine is held in reset from
       then on, so it writes nothing more. Done reads 0 while select is 0.
       The partitions are empty and idle, as when select falls after a
       whole run, and each returns its six credits to the top's cleared
       counter. No readout port sends a quad after the held ones, and the
       core must be reset before traffic.
   * - MBIST_STATUS captured during a run
     - Done and the fail flags read 0.
   * - A start written during a run
     - The engines start again from the first address, and done and the
       fail flags clear.
   * - ``rst_n`` during a run
     - The run stops and done and the fail flags clear. BIST select
       returns in the core from the TAP after the reset, but a new run
       needs a new start.

Resets at the ports
===================

.. list-table:: A reset in mid-transfer
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Outcome
   * - ``rst_n``
     - The core is reset at the third ``clk`` edge after the pin falls.
       ``cp_tready`` and ``up_tready`` are low from then on, and transfers
       made at the first three edges are lost with the rest of the traffic
       in flight. A C-plane packet or a symbol cut by the reset is lost.
       ``ifftN_valid`` falls, withdrawing a quad that was offered, and the
       symbol being read is lost. ``ul_out_valid`` falls and the
       pass-through's two beats are lost. The AXI4-Lite slave lowers its
       ready outputs at the next ``ctl_clk`` edge and answers every request
       that it has taken and not yet answered with SLVERR (read data 0), one
       taken at that edge included. A BIST run stops. The TAP is not
       affected.
   * - ``ctl_rst_n``
     - The slave is reset at the third ``ctl_clk`` edge after the pin falls
       and its outputs are low from then on. A transaction in flight and
       the requests waiting in the skid buffers are abandoned with no
       response. A write already handed to the core
       completes there. Every other interface goes on.
   * - ``trst_n``
     - The TAP goes to Test-Logic-Reset at once, without ``tck``. A shift in
       progress is lost, the instruction becomes IDCODE, MBIST_CTRL becomes
       00 and ``tap_tdo`` is 0. BIST select falls in the core at the third
       ``clk`` edge. Every other interface goes on.

.. list-table:: The first access after a reset ends
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Outcome
   * - ``rst_n``
     - The core leaves reset at the fifth ``clk`` edge after the pin rises,
       or the sixth, and ``cp_tready`` and ``up_tready`` rise at that edge.
       A C-plane or U-plane beat presented from the first cycle on waits
       with valid high and is taken when ready rises. U-plane
       PRBs reach a partition once its six credits have returned. An
       AXI4-Lite request presented from the first cycle on waits with
       valid high. It is taken once the core is out of reset and the
       channel's requests lost to the reset have been answered, since
       ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` rise
       at the first ``ctl_clk`` edge at which both hold. The
       pass-through passes ``ul_in`` beats sampled from the first edge out
       of reset on.
   * - ``ctl_rst_n``
     - The slave leaves reset at the fifth ``ctl_clk`` edge after the pin
       rises, or the sixth, and ``s_axil_awready``, ``s_axil_wready`` and
       ``s_axil_arready`` rise at that edge. A request presented earlier
       waits with valid high and is served normally.
   * - ``trst_n``
     - The TAP stays in Test-Logic-Reset for the first two ``tck`` edges
       after the pin rises, or three when the release stage resolves late,
       while its release synchronizer settles, and follows ``tap_tms`` from
       the next edge.

Minimum reset lengths are 16 ``clk`` cycles for ``rst_n``, 8 ``ctl_clk``
cycles for ``ctl_rst_n`` and 20 ns for ``trst_n``, as the specification,
section Resets, derives.
