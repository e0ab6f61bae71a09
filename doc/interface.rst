===================================
Monviso-STE interface specification
===================================

Monviso-STE has an AXI4 read master and an AXI4-Stream master on the engine clock
``clk``, and an AHB-Lite register slave on ``hclk``. The two clocks are asynchronous.
This note gives every port and register and what is seen at them, including the
outcome wherever two requests meet. The pixel function, the beat order and the
crossing protocol are given in the specification, sections Function and Clocks,
resets and modes.

Every output is driven by a register.

Ports
=====

North edge
----------

The pins run in this order, which is the port order of the abutting network
interface.

.. csv-table::
   :header-rows: 1
   :widths: 22 8 8 8 54

   "Name", "Dir", "Width", "Clock", "Meaning"
   "m_axi_arid", "out", "4", "clk", "always 0"
   "m_axi_araddr", "out", "40", "clk", "burst address"
   "m_axi_arlen", "out", "8", "clk", "always 7 (8 beats)"
   "m_axi_arsize", "out", "3", "clk", "always 4 (16 bytes)"
   "m_axi_arburst", "out", "2", "clk", "always 1 (INCR)"
   "m_axi_arlock", "out", "1", "clk", "always 0"
   "m_axi_arcache", "out", "4", "clk", "AXI_ATTR.ARCACHE captured at the frame start"
   "m_axi_arprot", "out", "3", "clk", "AXI_ATTR.ARPROT captured at the frame start"
   "m_axi_arqos", "out", "4", "clk", "AXI_ATTR.ARQOS captured at the frame start"
   "m_axi_arvalid", "out", "1", "clk", "read address valid"
   "m_axi_arready", "in", "1", "clk", "read address ready"
   "m_axi_rid", "in", "4", "clk", "not used"
   "m_axi_rdata", "in", "128", "clk", "read data"
   "m_axi_rresp", "in", "2", "clk", "read response, any value other than 0 (OKAY) is an error"
   "m_axi_rlast", "in", "1", "clk", "last beat, checked by an assertion only"
   "m_axi_rvalid", "in", "1", "clk", "read data valid"
   "m_axi_rready", "out", "1", "clk", "read data ready"
   "m_axis_tvalid", "out", "1", "clk", "beat valid"
   "m_axis_tready", "in", "1", "clk", "beat ready"
   "m_axis_tdata", "out", "64", "clk", "4 pixels, pixel i in bits 16i+11:16i, bits 16i+15:16i+12 zero"
   "m_axis_tlast", "out", "1", "clk", "last beat of an output tile"
   "m_axis_tuser", "out", "1", "clk", "first beat of a frame"

West edge
---------

.. csv-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   "Name", "Dir", "Width", "Clock", "Meaning"
   "clk", "in", "1", "", "engine clock, 909 ps"
   "rst_n", "in", "1", "async", "engine reset, active low, asserts asynchronously, released on clk"
   "hclk", "in", "1", "", "AHB clock, 2.0 ns"
   "hresetn", "in", "1", "hclk", "AHB reset, active low, released synchronously to hclk"
   "s_ahb_hsel", "in", "1", "hclk", "slave select"
   "s_ahb_haddr", "in", "12", "hclk", "byte address in the 4 KB window"
   "s_ahb_htrans", "in", "2", "hclk", "transfer type"
   "s_ahb_hwrite", "in", "1", "hclk", "1 for a write"
   "s_ahb_hsize", "in", "3", "hclk", "transfer size, only 2 (word) is accepted"
   "s_ahb_hwdata", "in", "32", "hclk", "write data"
   "s_ahb_hready", "in", "1", "hclk", "previous transfer complete"
   "s_ahb_hrdata", "out", "32", "hclk", "read data"
   "s_ahb_hreadyout", "out", "1", "hclk", "transfer done"
   "s_ahb_hresp", "out", "1", "hclk", "1 for ERROR"
   "irq", "out", "1", "hclk", "interrupt, level, active high"
   "scan_en", "in", "1", "static", "scan shift enable and clock-gate test enable, 0 in func"
   "test_mode", "in", "1", "static", "1 in scan, makes the engine reset follow rst_n, 0 in func"
   "scan_in", "in", "16", "clk, hclk", "chain inputs, chains 0 to 14 on clk and chain 15 on hclk"
   "scan_out", "out", "16", "clk, hclk", "chain outputs, tied to 0 in the RTL and stitched in the layout"

AXI4 read master
================

A frame of TW x TH tiles is read as 8*TW*TH bursts, one per tile block row, in tile
raster order. Burst n (n = 0 to 8*TW*TH-1) belongs to tile t = n div 8, with
tx = t mod TW and ty = t div TW, and to block row br = n mod 8 of that tile. Its
address is::

   ARADDR = BASE + ((8*ty + br)*16*TW + 16*tx)*8

Every burst is 128 bytes at a 128-byte aligned address, so it never crosses a 4 KB
boundary. Each burst is issued exactly once, in order of n. The frame must lie inside the
40-bit address space (BASE + 1,024*TW*TH at most 2^40).

* ARID is 0, so responses return in order. ARLEN is 7, ARSIZE 4, ARBURST INCR and
  ARLOCK 0.
* At most 8 bursts are outstanding.
* Once ARVALID is 1, it and the AR signals stay unchanged until ARREADY is 1.
* RREADY can be low for any number of cycles, which happens while the beat staging
  is full.
* An RRESP other than OKAY sets STATUS.AXI_ERROR once for the frame (and
  IRQ_STATUS.ERROR). The data of that beat is used, so the frame completes.
  STATUS.AXI_ERROR and IRQ_STATUS.ERROR set from the third ``hclk`` edge after the second
  ``clk`` edge after the edge that accepts the beat, or after the third where the beat waits
  one cycle for the fetch-buffer port.
* RID is not used. RLAST is checked by an assertion and not used for data.

The burst for a block row is issued only while the fetch buffer has room, so a slow
stream or a late memory delays bursts but changes neither their order nor their
addresses.

AXI4-Stream master
==================

A frame gives exactly W*H/4 beats (W = 64*TW, H = 32*TH), in the order and format of
the specification, section Output stream.

* Once TVALID is 1, it and the beat stay unchanged until TREADY is 1.
* TREADY can be low for any number of cycles. No beat is lost or repeated, and with
  TREADY held at 1 the master can send a beat every cycle.
* TLAST is 1 on the last beat of every output tile, and TUSER[0] on the first beat of
  every frame.
* A frame is finished when its last beat is accepted.

The 1.25 GHz grade (release 1.2) runs ``clk`` at 800 ps and has one more stage in each
stencil lane. With TREADY held at 1, every beat leaves one ``clk`` cycle later than in
release 1.1 on the same stimulus, and the stream still carries one beat a cycle. Under
backpressure a beat leaves when TREADY takes it, which can be the same cycle as in release
1.1. No other statement of this note changes, because none of them counts cycles from START
to a beat.

AHB-Lite slave
==============

A transfer is taken when HSEL, HREADY and HTRANS[1] are 1 (NONSEQ or SEQ). IDLE and
BUSY transfers get a zero-wait OKAY and do nothing.

* Only HSIZE = 2 with HADDR[1:0] = 0 is accepted. Any other size, or a misaligned
  address, gets a two-cycle ERROR response (HREADYOUT 0 and HRESP 1, then HREADYOUT
  1 and HRESP 1) and nothing is written. The ERROR starts in the first data-phase cycle,
  with no wait state before it, also at CONTROL and at BASE_LOW to ROW_MARK while a start
  is pending.
* Reads never wait. A write to CONTROL takes one wait state, because the ERROR for a
  start during an engine reset depends on HWDATA, which arrives in the data phase.
  Other writes complete without wait states, except a write to BASE_LOW to ROW_MARK
  while a start is pending (see Start).
* Word addresses from 0x038 to 0xFFC (0x034 to 0xFFC in release 1.0) read 0 and ignore writes, with OKAY. Unused bits
  of a register read 0 and ignore writes.

Registers
=========

.. csv-table::
   :header-rows: 1
   :widths: 9 12 7 16 9 11 36

   "Offset", "Name", "Bits", "Field", "Access", "Reset", "Meaning"
   "0x000", "CONTROL", "0", "START", "W, reads 0", "0", "writing 1 starts a frame, writing 0 does nothing"
   "0x004", "STATUS", "0", "BUSY", "RO", "live", "a start is pending or the engine is busy"
   "", "", "1", "DONE", "W1C", "0", "a frame finished"
   "", "", "2", "START_ERROR", "W1C", "0", "a start was written while BUSY was 1"
   "", "", "3", "AXI_ERROR", "W1C", "0", "a read response in a frame was not OKAY"
   "", "", "4", "ENGINE_RESET", "RO", "live", "the engine domain is in reset, or its end has not yet reached hclk"
   "0x008", "IRQ_STATUS", "0", "DONE", "W1C", "0", "sets when STATUS.DONE sets"
   "", "", "1", "ERROR", "W1C", "0", "sets when STATUS.START_ERROR or STATUS.AXI_ERROR sets"
   "", "", "2", "ROW", "W1C", "0", "sets at most once in a frame, when the stream accepts the TLAST beat of the last tile of tile row MARK (release 1.1), and from release 1.3 on only while IRQ_ENABLE.ROW is 1"
   "0x00C", "IRQ_ENABLE", "0", "DONE", "RW", "0", "enables IRQ_STATUS.DONE onto irq"
   "", "", "1", "ERROR", "RW", "0", "enables IRQ_STATUS.ERROR onto irq"
   "", "", "2", "ROW", "RW", "0", "enables IRQ_STATUS.ROW onto irq (release 1.1), and from release 1.3 on also its setting"
   "0x010", "BASE_LOW", "31:7", "base[31:7]", "RW", "0", "frame base, bits 6:0 read 0 (128-byte aligned)"
   "0x014", "BASE_HIGH", "7:0", "base[39:32]", "RW", "0", "frame base, upper bits"
   "0x018", "GEOMETRY", "5:0", "width_tiles-1", "RW", "0", "TW = value + 1 (1 to 64) from release 1.5; in releases 1.0 to 1.4 the field is bits 4:0 (TW 1 to 32) and bit 5 is reserved and reads 0"
   "", "", "22:16", "height_tiles-1", "RW", "0", "TH = value + 1 (1 to 128)"
   "0x01C", "AXI_ATTR", "3:0", "ARCACHE", "RW", "0x3", "ARCACHE of every burst"
   "", "", "6:4", "ARPROT", "RW", "0", "ARPROT of every burst"
   "", "", "11:8", "ARQOS", "RW", "0", "ARQOS of every burst"
   "0x020", "KERNEL0", "11:0", "c(0,0)", "RW", "0x100", "kernel coefficient"
   "", "", "27:16", "c(0,1)", "RW", "0", "kernel coefficient"
   "0x024", "KERNEL1", "11:0", "c(0,2)", "RW", "0", "kernel coefficient"
   "", "", "27:16", "c(1,0)", "RW", "0", "kernel coefficient"
   "0x028", "KERNEL2", "11:0", "c(1,1)", "RW", "0", "kernel coefficient"
   "", "", "27:16", "c(1,2)", "RW", "0", "kernel coefficient"
   "0x02C", "KERNEL3", "11:0", "c(2,0)", "RW", "0", "kernel coefficient"
   "", "", "27:16", "c(2,1)", "RW", "0", "kernel coefficient"
   "0x030", "KERNEL4", "11:0", "c(2,2)", "RW", "0", "kernel coefficient"
   "0x034", "ROW_MARK", "6:0", "MARK", "RW", "0", "the tile row whose completion sets IRQ_STATUS.ROW; a MARK of TH or more never sets it (release 1.1)"

The reset word values are 0x00000003 for AXI_ATTR, 0x00000100 for KERNEL0 (the
identity kernel, so out(y, x) = p(y, x)) and 0 elsewhere, apart from the live STATUS
bits. Kernel coefficients are 12-bit two's complement with 8 fraction bits. W1C bits
clear when written with 1 and ignore 0.

Interrupts
==========

``irq`` is 1 while any bit of IRQ_STATUS AND IRQ_ENABLE is 1. It is a registered
output and follows those bits exactly one ``hclk`` cycle later.

From release 1.3 on, a row event sets IRQ_STATUS.ROW only at an ``hclk`` edge at which the
IRQ_ENABLE.ROW register already holds 1. The event arrives at one edge (section Row mark gives
its latency), and if IRQ_ENABLE.ROW holds 0 there the event is dropped. It is not kept, so
enabling ROW later in the frame does not set ROW. Software that leaves ROW disabled, as
software of release 1.0 does, reads IRQ_STATUS as in release 1.0, for example 0x1 and not 0x5
after a frame. DONE and ERROR set whatever IRQ_ENABLE holds. In releases 1.1 and 1.2 ROW
sets at every mark row, enabled or not, and IRQ_ENABLE.ROW gates only ``irq``.

The table gives the outcome from release 1.3 on wherever the rule meets another request. The
edge is the ``hclk`` edge at which the row event arrives, and a write takes effect at the edge
that ends its data phase. Section Row mark lets the event arrive at the third or the fourth
edge after the ``clk`` edge at which it leaves the engine, so for a write of IRQ_ENABLE whose
data phase ends at the third edge the outcome is free: the event may meet the old value or the
new one.

Two kinds of older software see a difference. A driver of release 1.0 that writes ones to the
unused bits of IRQ_ENABLE enables ROW, and with the reset MARK of 0 it then reads ROW and gets
``irq`` after tile row 0, as in release 1.1. Software of release 1.1 or 1.2 that polls
IRQ_STATUS.ROW with the interrupt masked never sees ROW from release 1.3 on, so it must enable
ROW and, if it does not want ``irq``, leave the interrupt masked at the SoC.

.. csv-table::
   :header-rows: 1
   :widths: 30 70

   "Case", "Outcome"
   "IRQ_ENABLE.ROW is 1 and not written at the edge", "ROW sets, and ``irq`` rises one cycle later."
   "IRQ_ENABLE.ROW is 0 and not written at the edge", "The event is dropped. A write of 1 to IRQ_ENABLE.ROW later in the frame leaves ROW clear."
   "IRQ_ENABLE written at the edge, ROW from 0 to 1", "The event is dropped, because the register still held 0 at that edge."
   "IRQ_ENABLE written at the edge, ROW from 1 to 0", "ROW sets, because the register still held 1 at that edge. ``irq`` does not rise for it, since ROW is no longer enabled one cycle later."
   "W1C of ROW at the edge", "With ROW enabled the set wins, and ROW reads 1. With ROW not enabled the write clears ROW."
   "MARK = TH-1, ROW and DONE from one beat", "With ROW enabled, ROW and DONE set in the same cycle or one cycle apart, in either order. With ROW not enabled, DONE sets alone and IRQ_STATUS reads 0x1."
   "``hresetn`` alone in mid-frame", "IRQ_ENABLE resets to 0 and ROW clears. The engine keeps the MARK captured at the start, but the mark row that completes after ``hresetn`` rises sets ROW only if IRQ_ENABLE.ROW has been written 1 before its event arrives. A write in the first cycle after the reset counts for any mark row whose last beat is accepted after ``hresetn`` rises."
   "engine reset alone", "The frame stops and gives no further ROW. IRQ_ENABLE, ROW_MARK and a ROW already set keep their values, so the next frame sets ROW at its mark row with no new write."

Start and completion
====================

A START (a write of 1 to CONTROL.START) is judged at the edge that ends its wait state, where
HWDATA is sampled, and the pending flag, or START_ERROR and IRQ_STATUS.ERROR, are set at that
edge. The checks come in this order:

1. If STATUS.ENGINE_RESET is 1, the transfer gets the two-cycle ERROR response and
   nothing else changes.
2. If BUSY is 1 (a start pending or the engine busy), the write gets OKAY, is
   ignored and sets START_ERROR and IRQ_STATUS.ERROR.
3. Otherwise the start is pending from the next cycle. BUSY reads 1 from the next
   transfer until the frame has finished, with no gap between the pending flag
   clearing and the engine busy arriving.

BUSY is the pending flag OR the synchronized engine busy OR the synchronized start
acknowledge. The acknowledge term covers the cycle in which the pending flag has
cleared but the engine busy level, which crosses through its own synchronizer, has
not yet arrived. The pending flag is also the start request level that crosses to
``clk``. It clears when the engine has captured and validated the configuration (at the
third ``hclk`` edge after the seventh ``clk`` edge after the edge that judges the START) or
when STATUS.ENGINE_RESET is seen, so a start that an engine reset dropped never leaves the
request high. A write to BASE_LOW to ROW_MARK while the start is pending gets wait states
(HREADYOUT 0) until the pending flag clears, then completes. Reads, and writes to STATUS,
IRQ_STATUS and IRQ_ENABLE, never wait.

The frame uses the configuration captured at its start. Configuration writes while it
runs change only the registers and take effect at the next start.

STATUS.DONE and IRQ_STATUS.DONE set when the last beat of the frame has been
accepted on the stream and that event has crossed to ``hclk`` (section Row mark gives the
timing). BUSY and DONE cross separately. BUSY falls and DONE sets at the same ``hclk`` edge
or one edge apart, in either order, so a START written after a read that returned DONE is
accepted. Software waits for DONE or the interrupt, not for BUSY alone.

Row mark
========

Release 1.1 adds an interrupt for a chosen tile row, so that a consumer can start on the
top of a frame while the engine still produces the rest. Tiles leave the block in raster
order, so tile row ty is complete when the stream accepts (TVALID and TREADY both 1) the
TLAST beat of tile ty*TW + TW-1.

* ROW_MARK belongs to the start configuration, as BASE_LOW to KERNEL4 do. A write while a
  start is pending waits, and the engine captures MARK at the start. A later write takes
  effect at the next start.
* IRQ_STATUS.ROW sets at most once in a frame: when tile row MARK of that frame is complete
  and the event has crossed to ``hclk``. A MARK of TH or more never sets it. In releases 1.1
  and 1.2 every mark row sets it, and from release 1.3 on only one whose event arrives while
  IRQ_ENABLE.ROW is 1 (section Interrupts).
* The row event leaves the engine at the first ``clk`` edge after the edge that accepts the
  beat. IRQ_STATUS.ROW is set from the third ``hclk`` edge after that, or the fourth where the
  synchronizer's first stage resolves late, and a read whose address phase ends at that
  edge returns it. ``irq`` follows one ``hclk`` cycle later. DONE has the same timing
  from the last beat of the frame.
* With MARK = TH-1, ROW and DONE come from the same beat. They cross through separate
  synchronizers, so they set in the same ``hclk`` cycle or one cycle apart, in either order.
  STATUS has no ROW bit.
* A W1C write in the same cycle as a hardware set leaves ROW set, as for the other bits.
* A row event that would cross while the engine domain is in reset is lost, as DONE is, and
  the frame gives no further ROW. A row event that crosses while ``hresetn`` is 0 is lost. The
  engine keeps the MARK captured at the start through an AHB reset, so in releases 1.1 and 1.2
  a mark row that completes after ``hresetn`` rises sets ROW. From release 1.3 on it sets ROW
  only once IRQ_ENABLE.ROW, which the reset clears, has been written 1 again.

GEOMETRY values give TW from 1 to 64 (1 to 32 before release 1.5) and TH from 1 to 128, so
every register value is a legal frame. Software of release 1.4 writes bit 5 as 0 and reads the
same values from release 1.5 on. Software that wrote 1 to the reserved bit gets a frame 32
tiles wider from release 1.5 on.

Where requests meet
===================

These cases decide an order between two requests on one address or resource. None of
them changes the data.

.. csv-table::
   :header-rows: 1
   :widths: 30 70

   "Requests", "Outcome"
   "stencil read and buffered reconstruction write on one window bank", "The stencil read wins. The write waits in the 8-entry write buffer, which writes up to two words a cycle into banks the stencil is not reading, oldest first, so the words of one bank are written in the order in which reconstruction produced them. When the buffer is full, reconstruction stalls. A slot is rewritten only after the stencil has released it, and read only after its block rows have drained."
   "line-store read and write", "They never meet on a store in the same cycle, by construction. Reads are made in the first output rows of a tile (coded row c with c-2 < 0) and for the side-register load of a first-column tile (the specification, section First-column prefetch). Writes are made in the tile's last output row (c = 29), and an assertion checks that no store is read and written in one cycle. A patch is rewritten only after its last read."
   "fetch-buffer write and reconstruction read", "The read wins and the write waits. While the beat staging is full, RREADY is low. A block row is read only after it is completely written and rewritten only after it has been read."
   "start while BUSY", "OKAY, ignored, sets START_ERROR."
   "start while ENGINE_RESET", "ERROR response, nothing changes."
   "configuration write while a start is pending", "Wait states until the pending flag clears, then the write completes."
   "W1C write and a hardware set of the same bit in one cycle", "The hardware set wins and the bit reads 1."
   "row event and done event from the same beat (MARK = TH-1)", "ROW and DONE set in the same ``hclk`` cycle or one cycle apart, in either order. From release 1.3 on, ROW only if it is enabled."
   "IRQ_ENABLE write and a row event at one ``hclk`` edge (from release 1.3)", "The value that IRQ_ENABLE.ROW held before the edge decides, so a write of 1 drops the event and a write of 0 lets ROW set (section Interrupts)."
   "last beat of the mark row accepted and an engine reset within a few cycles", "ROW may or may not be set, depending on whether the row event crossed before the reset cleared it. From release 1.3 on it is never set while IRQ_ENABLE.ROW is 0."
   "write followed directly by a read of the same register", "The read returns the written value."
   "end of a frame and the next start", "A start is accepted only once BUSY reads 0. BUSY falls and DONE sets at the same ``hclk`` edge or one edge apart, in either order, so a START written after a read that returned DONE is accepted."
   "last beat accepted and an engine reset within a few cycles", "DONE may or may not be set, depending on whether the done event crossed before the reset cleared it."

Resets
======

No port accepts a transfer while the logic behind it is in reset.

Engine reset alone
------------------

From the first ``clk`` edge after ``rst_n`` falls until the engine reset ends (two
``clk`` edges after ``rst_n`` rises), ARVALID, RREADY and TVALID are 0. ``clk`` must run
during the reset. ``rst_n`` needs no minimum low time. A pulse shorter than one ``clk`` cycle
also resets the engine until two ``clk`` edges after ``rst_n`` rises.

* The frame in progress stops, and all engine state is cleared. It gives no DONE and no further ROW.
* AXI drops outstanding reads only when both ends reset, so the network interface must
  be reset with the engine. Read data that arrives after the engine reset without it
  is outside this specification.
* The registers keep their values, and BUSY reads 0 once the engine's busy level has
  crossed. STATUS.ENGINE_RESET reads 1 from the third ``hclk`` edge after the first ``clk``
  edge after ``rst_n`` falls. It reads 0 again from the third ``hclk`` edge after the later
  of the eighth ``clk`` edge after the engine reset ends and the third ``clk`` edge after the
  ``hclk`` edge at which it first read 1.
* A start pending when the reset is seen is dropped, with no frame and no DONE. A
  configuration write held in wait states completes.
* A START written while ENGINE_RESET reads 1 gets ERROR. Once it reads 0, the next
  START is accepted normally and the frame begins with TUSER[0] on its first beat.
* After the reset the AXI and stream ports stay idle until the next frame starts.

AHB reset alone
---------------

While ``hresetn`` is 0, HREADYOUT is 1, HRESP is OKAY, ``irq`` is 0 and every transfer
is ignored. A transfer in progress when ``hresetn`` falls is abandoned.

* The registers return to their reset values and the pending flag clears.
* A transfer in the first cycle after ``hresetn`` rises is accepted. The address phase is
  sampled also while ``hresetn`` is 0, so the transfer is taken whichever side of the
  release edge the master presents it. AHB masters drive IDLE during reset, so no other
  transfer is affected.
* The engine finishes the frame in progress with its captured configuration, and the
  AXI and stream ports go on unchanged.
* A done event, a row event or an AXI error that crosses during the reset is lost. BUSY still reads
  the live engine state.
* From release 1.3 on, IRQ_ENABLE.ROW is 0 after the reset, so the frame in progress sets ROW at
  its mark row only if software enables ROW again first (section Interrupts).
* An ``hresetn`` first sampled low within three ``clk`` cycles after the edge that judges a
  START drops it, with no frame. One first sampled low six ``clk`` cycles or more after that
  edge lets the frame run with the configuration written before the START. In between,
  either may happen.
