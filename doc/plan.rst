=========================
Monviso-STE specification
=========================

Monviso-STE is the compressed-frame stencil engine of the camera SoC. It reads a
frame of 12-bit pixels, coded as one 64-bit word per 4x4 block, over an AXI4 read
port. It rebuilds the pixels tile by tile, applies a symmetric 5x5 kernel in four
lanes and sends the result on a 64-bit AXI4-Stream. A 32-bit AHB-Lite port sets the
frame geometry, the kernel and the start.

The block is flat in ASAP7. The top module and the sign-off level are both
``monviso``, with about 51,000 standard cells and 11 SRAM macros. The engine clock
``clk`` runs at 1.1 GHz (909 ps) and is closed at SS (0.63 V, 100 C), with hold also
closed at FF. The AHB port runs on ``hclk`` at 500 MHz, asynchronous to ``clk``.

Ports and registers are given in the interface specification. This note fixes the
function, the schedule, the clocking, the floorplan and the power grid.

Design
======

Data flow
---------

A tile is 64 x 32 pixels, that is 16 x 8 blocks or 1 KB of coded data. Each unit
works one tile ahead of the next:

1. The fetch unit reads tile t+2 over AXI4 into the fetch buffer, one 128-byte
   burst per block row.
2. Reconstruction reads tile t+1 from the fetch buffer, one block every 4 cycles,
   and writes four pixels a cycle into the window banks through a write buffer.
3. The stencil reads tile t from the banks, five rows a cycle, and its four lanes
   compute four output pixels a cycle for the output FIFO and the stream master.

Output tiles are offset from coded tiles by 2 rows up and 4 columns left. The rows
above a tile then come from the line stores and the columns on its left from the
seam flops, so every block is fetched and decoded exactly once. Output beats stay
aligned to 4-pixel columns.

At full rate the engine needs 1 KB of coded data per 512 cycles, which is 64 AXI
beats of 16 bytes, one R beat in eight cycles.

Units
-----

.. csv-table::
   :header-rows: 1
   :widths: 18 10 72

   "Unit", "Clock", "Contents"
   "fetch", "clk", "AXI4 read master, beat staging, fetch-buffer port and flow-control counters"
   "reconstruction", "clk", "block select and unpack, dequantizer, vertical and horizontal inverse transform passes, rounding and clamp"
   "window access", "clk", "bank addressing, write buffer, row select, seam flops, line-store access, first-column side register"
   "stencil", "clk", "tile scheduler, stencil control, four lanes, output FIFO, stream master"
   "control", "hclk, clk", "AHB-Lite registers, start and done crossings, shadow configuration, reset synchronizer"

SRAMs, clock gates and synchronizers sit behind wrappers (``sram_fetch_buffer``,
``sram_window_bank``, ``sram_line_store``, ``clock_gate``, ``sync_bit``,
``reset_sync``).

Memories
--------

Every macro has one port and a read latency of one cycle. Read data is never used in
the cycle after a cycle without a read.

.. csv-table::
   :header-rows: 1
   :widths: 18 20 8 54

   "Memory", "Macro", "Count", "Organization"
   "fetch buffer", "fakeram7_64x256", "1", "64 words of 256 bits, 16 block rows of 4 words (two tiles). Word q of block row n is at address {n[3:0], q[1:0]}."
   "window banks", "fakeram_256x64", "8", "256 words of 64 bits, 4 pixels of one row in bits 47:0 (the rest zero), 4 tile slots of 64 words. Word k of tile row r in slot s is in bank (r + k) mod 8 at address s*64 + r*2 + k[3]."
   "line stores", "fakeram7_256x256", "2", "256 words of 256 bits. Patch p (4 columns x 4 rows, frame columns 4p to 4p+3) is in store p[0] at address p[8:1], patch row i (top first) in bits 48i+47:48i. 512 patches cover 2,048 columns."

The bank rotation puts five consecutive rows of one word in five different banks,
and moves the stencil's five busy banks on by one each cycle.

The seam flops hold columns 58 to 63 of the previous tile for rows -4 to 31, which is
36 x 6 x 12 = 2,592 bits. Each seam row has its own clock gate, because ASAP7 has no
enable flop and 2,592 hold multiplexers would not fit the window access unit.

Function
========

The function is fixed bit-exactly here. The reference model and the RTL follow it.

Frame and coded blocks
----------------------

A frame is W x H pixels with W = 64*TW (TW = 1 to 32 tiles) and H = 32*TH (TH = 1 to
128 tile rows). Pixels are 12-bit unsigned.

The coded frame holds one 64-bit block per 4x4 pixel block, row-major over the block
grid. Block (R, C), with R = 0 to H/4-1 and C = 0 to W/4-1, is at byte address
BASE + (R*(W/4) + C)*8, little-endian (block bit i is bit i mod 8 of byte i div 8).
BASE is 128-byte aligned. Tile (tx, ty) holds blocks R = 8ty to 8ty+7 and C = 16tx to
16tx+15. Pixel (y, x) of the frame is pixel P[y mod 4][x mod 4] of block
(y div 4, x div 4).

Block format
------------

Fields are listed from bit 0. All AC fields are two's complement.

.. csv-table::
   :header-rows: 1
   :widths: 20 40 20

   "Bits", "Field", "Width"
   "3:0", "step index s", "4"
   "15:4", "DC, unsigned", "12"
   "21:16", "AC1", "6"
   "27:22", "AC2", "6"
   "31:28", "AC3", "4"
   "35:32", "AC4", "4"
   "39:36", "AC5", "4"
   "42:40", "AC6", "3"
   "45:43", "AC7", "3"
   "48:46", "AC8", "3"
   "51:49", "AC9", "3"
   "53:52", "AC10", "2"
   "55:54", "AC11", "2"
   "57:56", "AC12", "2"
   "59:58", "AC13", "2"
   "61:60", "AC14", "2"
   "63:62", "AC15", "2"

Zigzag position k maps to coefficient X[u][v], with u the vertical frequency (row)
and v the horizontal frequency (column):

.. csv-table::
   :header-rows: 1

   "k", "0", "1", "2", "3", "4", "5", "6", "7", "8", "9", "10", "11", "12", "13", "14", "15"
   "(u, v)", "0,0", "0,1", "1,0", "2,0", "1,1", "0,2", "0,3", "1,2", "2,1", "3,0", "3,1", "2,2", "1,3", "2,3", "3,2", "3,3"

Position 0 is the DC term and position k (1 to 15) is ACk.

Dequantizer
-----------

The step table is indexed by s:

.. csv-table::
   :header-rows: 1

   "s", "0", "1", "2", "3", "4", "5", "6", "7", "8", "9", "10", "11", "12", "13", "14", "15"
   "STEP[s]", "1", "2", "3", "4", "6", "8", "11", "16", "22", "32", "45", "64", "90", "128", "181", "256"

X[0][0] = DC*16, unsigned and at most 65,520. The coefficient at zigzag position k
(k = 1 to 15) is ACk*STEP[s], signed, with magnitude at most 32*256 = 8,192.

Inverse transform
-----------------

The 1-D transform maps (d0, d1, d2, d3) to (f0, f1, f2, f3), where ``>>>`` is an
arithmetic shift (floor)::

   e0 = d0 + d2
   e1 = d0 - d2
   e2 = (d1 >>> 1) - d3
   e3 = d1 + (d3 >>> 1)
   f0 = e0 + e3
   f1 = e1 + e2
   f2 = e1 - e2
   f3 = e0 - e3

The vertical pass comes first. For each column v it maps (X[0][v], X[1][v], X[2][v],
X[3][v]) to (Y[0][v], Y[1][v], Y[2][v], Y[3][v]). The horizontal pass then maps each
row (Y[u][0], Y[u][1], Y[u][2], Y[u][3]) to (Z[u][0], Z[u][1], Z[u][2], Z[u][3]). The
order matters because of the floor shifts.

Each pixel is rounded and clamped::

   P[u][v] = clamp((Z[u][v] + 8) >>> 4, 0, 4095)

P[u][v] is row u, column v of the block. The intermediate values stay within
``|Y| < 2^17`` and ``|Z| < 2^18``, so 18-bit and 19-bit signed values suffice.

Stencil
-------

The kernel has 9 signed 12-bit coefficients c(a, b) with ``a = |dy|`` and ``b = |dx|`` in
0 to 2, and 8 fraction bits (256 is 1.0). For every frame pixel (y, x)::

   S = sum over dy = -2..2, dx = -2..2 of c(|dy|, |dx|) * p(y+dy, x+dx)
   out(y, x) = clamp((S + 128) >>> 8, 0, 4095)

Here P(y, x) is the reconstructed frame pixel, and pixels outside the frame repeat
the nearest edge pixel::

   p(y, x) = P(clamp(y, 0, H-1), clamp(x, 0, W-1))

A lane first adds the pixels that share a coefficient into 9 sums of at most 4
pixels (14-bit unsigned), then makes 9 multiplications of 14 x 12 bits and adds them
in a tree. ``|S| < 2^28``, so a 29-bit signed sum suffices and nothing overflows.

Output stream
-------------

Output tile (tx, ty) covers rows y0 to y1 and columns x0 to x1:

* y0 = max(0, 32ty-2), y1 = H-1 for ty = TH-1 and 32ty+29 otherwise,
* x0 = max(0, 64tx-4), x1 = W-1 for tx = TW-1 and 64tx+59 otherwise.

Output tiles therefore change size at the frame edges:

.. csv-table::
   :header-rows: 1

   "Position", "Rows", "Position", "Columns"
   "first tile row", "30", "first tile column", "60"
   "middle tile rows", "32", "middle tile columns", "64"
   "last tile row", "34", "last tile column", "68"
   "single tile row (TH = 1)", "32", "single tile column (TW = 1)", "64"

Tiles go out in raster order (ty outer, tx inner). Within a tile, rows go top to
bottom and each row left to right in beats of 4 pixels (x0 is a multiple of 4). In a
beat, ``tdata[16i+11:16i]`` is pixel i, with pixel 0 leftmost, and
``tdata[16i+15:16i+12]`` is zero. ``tlast`` is 1 on the last beat of every output
tile, and ``tuser[0]`` is 1 on the first beat of a frame. A frame gives exactly
W*H/4 beats.

Throughput and schedule
=======================

Lane count
----------

We use four lanes. The bank word and the stream beat both hold 4 pixels, and
reconstruction makes 4 pixels a cycle. Three lanes would need 2048/3 = 683 cycles
per tile against 512 and could not take a bank word each cycle. A fifth lane can
never be fed, because the stream carries 4 pixels a beat and eight single-port banks
deliver one 4-pixel word per row a cycle. It would be logic added only to reach a
size. ``LANES`` stays a named parameter at 4. If the first synthesis is far from
51,000 cells, the planned size is corrected and the design is neither padded nor
cut.

Cycles per tile
---------------

A tile has 2,048 pixels, so four pixels a cycle give 512 cycles per tile. Each output
row centred on coded row c of its tile reads window rows c-2 to c+2.

* Middle tile column. Beat j (0 to 15) gives output columns 4j-4 to 4j-1 of the
  coded tile and needs words j-2, j-1 and j. Word j of the five rows is read from the
  banks in cycle j, and words -2 and -1 come from the seam flops. A row takes 16
  cycles.
* First tile column (tx = 0, TW > 1). Beat b (0 to 14) gives columns 4b to 4b+3 and
  needs words b-1, b and b+1, with word -1 the edge copy of column 0. Word 0 of the
  five rows is held in a side register, so beat b reads word b+1 and a row takes 15
  cycles.
* Last tile column (tx = TW-1, TW > 1). Beats 0 to 16 take 17 cycles with 16 reads.
  Beat 16 uses word 15 and edge copies of column 63, and its cycle has no bank read.
* Single tile column (TW = 1). Beats 0 to 15 use the side register and leave one
  read cycle idle, 16 cycles per row.

Over a tile row the mean is (15*32 + 16*32*(TW-2) + 17*32)/TW = 512 cycles per tile
for TW >= 2, and 16*32 = 512 for TW = 1, when the stencil never waits.

The output rows of a tile, given by the coded row c they are centred on, depend on
the tile row:

.. csv-table::
   :header-rows: 1
   :widths: 30 20 50

   "Tile row", "Coded rows c", "Window rows outside 0 to 31"
   "first (ty = 0)", "0 to 29", "rows -2 and -1 copies of row 0"
   "middle", "-2 to 29", "rows -4 to -1 from the line stores"
   "last (ty = TH-1)", "-2 to 31", "rows -4 to -1 from the line stores, rows 32 and 33 copies of row 31"
   "single (TH = 1)", "0 to 31", "rows -2, -1, 32 and 33 edge copies"

The first tile row has 30 rows and the last 34, so a whole frame also averages 32
rows and 512 cycles per tile. The testbench prints ``FIGURE tile_cycles N``, the mean
cycles per tile over the interior tile rows (ty = 1 to TH-2) of the sustained run,
measured on the stream from the first beat of the first interior tile row to the
first beat of the last tile row. The target is 512.

Line stores and seam
--------------------

The line stores are read one patch a cycle in the output rows with c-2 < 0 and by the
side-register load of a first-column tile. The stencil writes a tile's own bottom
patches (rows 28 to 31) during its last output row (c = 29), while those four rows
pass through the slot registers. The last tile row writes nothing. A patch is
therefore rewritten only after its last read, and reconstruction never touches the
line stores.

A seam row is captured from words 14 and 15 when that row is read for the last time
in the current tile.

First-column prefetch
---------------------

The side register holds word 0 of five consecutive rows and shifts by one row for
each output row. An output row centred on c therefore needs one new bank read, word
0 of row c+3, for the row after it. Rows from the line stores and edge copies need no
bank read.

The read is made during row c in any cycle in which its bank, (c+3) mod 8, is free of
stencil reads. In a first-column row that bank is free while the stencil reads words
6, 7, 8, 14 and 15. The control makes the read no earlier than the row's seventh beat,
so it uses four of them (words 7, 8, 14 and 15). The read may only be made once
block row min((c+3) div 4, 7) of the tile is complete, which is the next row's own
start condition. If it is not complete, the next row waits and the stencil takes a
bubble.

The first row of a first-column tile loads all of its side register in the idle read
cycle at the end of the preceding tile's last row (a last-column or single-column
row), and only once the new tile's block row 0 is complete. That load reads one
line-store patch and up to three bank words in distinct banks. The first tile of a
frame loads it in a cycle of its own before its first row.

This refines the first plan, which read word 0 of all five rows during words 12 to 14
of the previous row. That scheme read row c+3 while only the block rows up to
(c+2) div 4 were known to be complete, so with a slow memory it could read a bank
word before reconstruction had written it. Reading only the new row, under its own
condition, closes that case and takes one bank cycle per row instead of five, which
leaves more free bank cycles for the write buffer.

Tile scheduler
--------------

The scheduler counts, for each bank slot, the block rows that are completely written,
meaning their last word has left the write buffer. The output row centred on coded
row c may start only when block rows up to min((c+2) div 4, 7) of its tile are
complete. Rows below 0 (line-store rows or edge copies) and rows above 31 (edge
copies) wait for nothing more. The upper limit 7 keeps rows 30 and 31 of the last tile row from waiting for a block row
8 that does not exist.

Without bank conflicts a block is in the banks at most 24 cycles after its
fetch-buffer read. The plan used this bound for a seam lookahead that would prepare
the next tile's first read 24 cycles before the end of a tile. We dropped it. The
drained block-row count already gates every row start at the stencil's issue stage,
and the count was to win wherever the two disagreed, so a prediction could never
start a row earlier. The reconstruction's block-read count now feeds only an
assertion that a block row drains after its 16 blocks were read, and within 34
cycles of that.

The first output row of a frame waits until the first three tiles of the frame are
drained, or all of them in a frame of one or two tiles. Reconstruction and the
stencil both run at 512 cycles per tile, so a stencil that follows closely never
regains the lead that the 30-row first tile row gives away, and the interior figure
then read 513 to 516 cycles per tile at widths of 2 to 8 tiles. The rule costs about
1,540 cycles of latency per frame and no throughput. The block-row gate above remains
the condition that keeps the data correct.

A bank slot is released when the stencil finishes its tile. Reconstruction waits
with tile t while t minus the released tiles is 4 or more. A fetch-buffer block row
is freed when reconstruction has read its 16 blocks.

Reconstruction latency and write buffer
---------------------------------------

The architecture fixes a bound of 24 cycles from the fetch-buffer read of a block to
its last row written into a bank, without bank conflicts. We plan 18:

.. csv-table::
   :header-rows: 1
   :widths: 50 15

   "Stage", "Cycles"
   "fetch-buffer read and block select", "2"
   "unpack", "1"
   "dequantize", "2"
   "vertical pass (4 columns, then transpose)", "4 + 1"
   "horizontal pass (4 rows)", "4 + 1"
   "round and clamp", "1"
   "write buffer (minimum)", "1"
   "bank write", "1"
   "total", "18"

The built pipeline is shorter than planned. The +8 rounding offset is folded into the
DC term and the transpose uses one register array whose shift direction alternates
from block to block, so the last row word of a block leaves reconstruction 13 cycles
after its fetch-buffer read (the parameter ``RECON_LATENCY``, checked by an
assertion). With the write buffer's one cycle and the bank write, a block without
conflicts is in the banks 15 cycles after its read, 9 cycles inside the bound.

Stencil reads always win a bank. Reconstruction's writes go through a shared write
buffer of 8 entries, which writes up to two words a cycle into banks the stencil is
not reading. The buffer asserts back-pressure on reconstruction when full. In each
cycle port 0 writes the oldest entry whose bank the stencil is not reading, and port 1
the oldest of the other such entries in a different bank, so the words of one bank leave
in the order in which they arrived.

A behavioural count of this schedule over every phase between the two pipelines
needed at most 5 entries and a wait of at most 9 cycles for middle-column rows. A
conflict can therefore hold a row up to 18 + 9 = 27 cycles, beyond the bound, which is
why the scheduler gates on drained block rows. The 15- and 17-cycle rows of the edge
columns make the phase between the pipelines drift across a tile row, and each
first-column row starts three banks further on, so some banks stay busy for 7 of 8
cycles. In the unit bench the occupancy reached 8 and the longest wait 10 cycles, and
reconstruction was held 2 to 6 cycles a frame. The three-tile lead above absorbs
that, so throughput stays at 512.

Backpressure on the stream raises the longest wait to 12 cycles. A beat held by the stream
reads no bank, so a stall never lengthens a bank's busy run. It does stop the read rotation
while reconstruction goes on writing, and in a stall cycle the write ports take the oldest
words. Reconstruction writes the four rows of a block into four consecutive banks and the next
block one bank further on, so a bank receives its words in runs of four, three cycles apart.
The longest waits fall in the bank of the first-column prefetch of row c, bank (c+3) mod 8. It
is read in beats 9 to 13 of row c-1, in beats 0 to 4 of row c, by the prefetch in beat 6 and in
beats 8 to 12, and is free only in beat 14 of row c-1 and in beats 5, 7 and 13 of row c. Four
words that reach it from beat 9 of row c-1 on leave in those four free cycles, and the last,
which arrives in beat 3 of row c, waits 10 cycles. If the first word arrives as the stream
stalls for two cycles just before beat 9, and older words take both ports in both cycles, it
still leaves only in beat 14, while the last word arrives in beat 1 of row c and waits 12
cycles. We counted the buffer's picks over every read sequence that the stencil control can
make in frames of up to 4 by 4 tiles, with any gate outcome in any cycle, and over every pause
of reconstruction. With TREADY at 1, where only the block-row gate and the line stores hold a
beat, the count gives 10 cycles. With a stall allowed in any cycle it gives 12, and the grade's
write-buffer bench reached 12 (run r28).

The wait bounds throughput only. Every row start, prefetch and side-register load waits for the
drained count of its block row, and a block row counts as drained only once its last word has
left the buffer, so a longer wait delays a row but never lets a read reach a word before it is
written. Under backpressure the stencil is held by the stream, so the later drain costs no
throughput, and with TREADY at 1 the wait stays within 10 cycles. A block whose row words are
not refused by a full buffer is in the banks at most 15 + 12 = 27 cycles after its read.
Assertions bound the occupancy at 8 and the wait at 10 cycles in releases 1.0 to 1.2, where
random TREADY makes the wait assertion fail with no data error, and at 12 cycles from release
1.3.

Fetch latency
-------------

The fetch unit may issue the burst for block row n while n minus the freed block
rows is below 16 and fewer than 8 bursts are outstanding. Reconstruction consumes a
block row every 64 cycles, so 8 outstanding bursts cover a read latency, from the AR
handshake to the first R beat with the eight beats back to back, of up to 8*64 = 512 cycles
at full rate (about 465 ns at 909 ps and 410 ns at 800 ps). A longer latency slows the frame
but never corrupts it, because every consumer waits on a count.

Clocks, resets and modes
========================

Clocks and modes
----------------

.. csv-table::
   :header-rows: 1
   :widths: 12 20 20 48

   "Clock", "func", "shift", "Domain"
   "``clk``", "909 ps (1.1 GHz)", "10 ns", "engine"
   "``hclk``", "2.0 ns (500 MHz)", "10 ns", "AHB-Lite registers and crossings, asynchronous to ``clk``"

``func`` is normal operation with ``scan_en`` and ``test_mode`` at 0. ``shift`` is
scan shift at 100 MHz with ``scan_en`` and ``test_mode`` at 1. The two clocks are
asynchronous in both modes and every path between them goes through a crossing
below.

Clock gates are the kit's ICG cell behind the ``clock_gate`` wrapper, with the test
enable on ``scan_en``. They gate each lane (enabled while it holds valid data), each
bank (enabled by that bank's access in the cycle) and each seam row. We plan the
macro clock pins to arrive up to 50 ps ahead of the registers that drive the macro
inputs. The SRAM models have 50 ps of input hold, so this avoids hundreds of hold
buffers in the pin channels.

Resets
------

``rst_n`` resets the engine domain. It asserts asynchronously and releases through
``reset_sync``, two flops on ``clk`` with an asynchronous clear (the kit's DFFASRHQN
cell). These are the only asynchronous-reset flops, and they are left out of scan. In
``test_mode`` the synchronizer output follows ``rst_n`` directly, so scan capture
controls the reset. All other engine flops use the synchronous reset ``rst`` from the
synchronizer, so ``clk`` must run for the reset to take effect.

``hresetn`` resets the AHB domain. AHB releases it synchronously to ``hclk``, so it
is used directly as that domain's synchronous reset, and a transfer in the first cycle
after it is accepted.

There are no other asynchronous resets and no latches outside the clock-gate cells.

Clock-domain crossings
----------------------

Every crossing is a four-phase level handshake. Each level resets to 0, and the
receiver acts only on a rising edge of the synchronized level. The "previous" flop of
every receiving edge detector loads the synchronized input during its own domain's
reset, so a reset of either side never creates an event. Levels cross through
``sync_bit``, two flops without reset.

Start (hclk to clk):

* A start sets ``pending``, which is itself the level ``start_req`` that crosses to
  ``clk``. It clears when the synchronized ``start_ack`` is 1, when STATUS.ENGINE_RESET
  is 1, and in ``hresetn``. Clearing it on the engine reset matters: the engine's edge
  register has loaded the high level during its reset, so a request left high would
  hide every later start.
* On a rising edge of the synchronized ``start_req`` the engine copies the
  configuration registers into shadow registers. The registers are static then,
  because configuration writes wait while ``pending`` is set. From release 1.5 on the engine
  takes the edge only while ``engine_reset_flag`` is 0 (see Release 1.5, Start across a short
  engine reset).
* The engine then validates the capture for 4 ``clk`` cycles. If the synchronized
  ``start_req`` is still 1, the frame starts and ``start_ack`` rises. If it fell (an
  AHB reset during the capture), the capture is discarded and no frame starts.
* ``start_ack`` falls when the synchronized ``start_req`` is 0, and is 0 in engine
  reset.
* The engine-reset case also completes a configuration write held in wait states.
* BUSY reads ``pending`` OR the synchronized engine busy OR the synchronized
  ``start_ack``, because the busy level crosses through its own synchronizer and can
  arrive one ``hclk`` cycle after ``pending`` has cleared.

Done (clk to hclk):

* ``done_req`` rises when the last beat of the frame is accepted on the stream, falls
  when the synchronized ``done_ack`` is 1, and clears in engine reset.
* ``done_ack`` is the registered synchronized ``done_req``. It follows the level every
  cycle, also during ``hresetn``. STATUS.DONE sets when the synchronized ``done_req``
  is 1 while ``done_ack`` is still 0, outside ``hresetn``.

Engine reset status (clk to hclk). ``engine_reset_flag`` is 1 while ``rst`` is
asserted, stays 1 for at least 8 ``clk`` cycles after the reset, and then until the
synchronized ``engine_reset_ack`` is 1. The 8-cycle hold lets an acknowledge still high
from an earlier reset fall first, so a short reset is seen on ``hclk``.
``engine_reset_ack`` is the registered synchronized flag on ``hclk``, following it every
cycle, also during ``hresetn``. STATUS.ENGINE_RESET reads the synchronized flag. Because
the flag waits for the acknowledge, a short engine reset is never missed.

The engine busy level crosses through ``sync_bit`` and is read live. A sticky AXI error
flag on ``clk`` crosses as a level, STATUS.AXI_ERROR sets on its rising edge, and the
flag clears at the next frame start. The configuration is a qualified crossing,
enabled by the synchronized ``start_req`` edge.

A handshake takes about two ``hclk`` and two ``clk`` cycles each way, which is far
shorter than the shortest frame (512 beats), so a level is always back at 0 before its
next event.

A reset of the engine domain alone stops the frame and clears all engine state,
including the FIFOs, the buffers and ``done_req``. ARVALID, RREADY and TVALID stay low
until it ends. The registers keep their values, ``pending`` clears, and a new start
is needed. A start dropped this way leaves no frame and no DONE. AXI drops
outstanding reads only when both ends reset, so the network interface must be reset
with the engine.

A reset of the AHB domain alone returns the registers to their defaults and clears
``pending``. The engine finishes the frame in progress with its shadow copy. A done
event during that reset is lost, and BUSY still reads the live engine state.

Scan
----

Every flop except the two reset synchronizer flops becomes a mux-D scan flop of the
same threshold voltage and drive after the floorplan, with its enable on ``scan_en``.
The flops form 16 chains from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 hold
the flops clocked by ``clk``, directly or through a clock gate, and chain 15 holds the
``hclk`` flops, so no chain crosses a clock domain and no lockup latch is needed. The
``clk`` chains differ in length by at most two flops.

The chains are stitched by location after the first global placement. Each ``clk``
chain covers one horizontal band of the core and starts at the band's west end, near the
scan ports. It then follows the nearest flop, counting a step to a flop behind another
clock gate as 5 um more, so most shift paths join flops of one gated branch, whose clock
paths part late and need no hold cell. A chain's tail can therefore lie anywhere in its
band, and its ``scan_out`` net runs back to the west edge. A synchronizer's first stage is
always followed by its own second stage, so no chain ends on it. ASAP7 scan flops have
only an inverted output, so every stage inverts and a chain of odd length returns the
complement of the bits shifted in. The RTL ties ``scan_out`` to 0 and the stitch
rewires those outputs.

In shift mode ``test_mode`` and ``scan_en`` are held at 1, both clocks run at 10 ns, and
``scan_en`` also enables every clock gate. The flush test shifts a marker with the chain
number followed by 0011 repeated through every chain, and checks each ``scan_out`` from
the cycle after the chain length. It tests shift only, not capture.

The block is flat, so there is no hierarchical timing to merge and the whole IR-drop
limit belongs to this level.

Timing targets
==============

The limits below are the specification's. None is relaxed, and every timing
exception carries a written reason.

.. csv-table::
   :header-rows: 1
   :widths: 45 55

   "Target", "Limit"
   "setup uncertainty", "27 ps"
   "hold uncertainty", "8 ps at SS and FF"
   "on-chip variation", "5% derate"
   "AXI4 read (``m_axi_*``)", "360 ps input and output delay"
   "AXI4-Stream outputs (``m_axis_tvalid``, ``tdata``, ``tlast``, ``tuser``)", "410 ps output delay"
   "``m_axis_tready``", "360 ps input delay"
   "AHB-Lite (``s_ahb_*``)", "1,000 ps each way"
   "SLVT cells", "at most 32% of cells, LVT unrestricted"
   "routing layers", "signals on M1 to M7, M8 and M9 power only"
   "static IR drop", "at most 3% of the supply per rail at 1.25 times peak-workload power"

Every output port is driven straight from a register, and every input port reaches a
register through a short path. TREADY drives only the load enable of the
output register and a two-entry skid buffer, so the FIFO and the stencil see
registered signals and the stream still moves one beat a cycle.

Bank read path
--------------

The architecture fixes that window-bank read data passes its bank select into a slot
register in the same cycle. Selects and addresses are computed one cycle ahead and
registered. Each slot selects one of nine sources (eight banks and the line-store
patch row), and the wire runs up to the 158 um length of the bank row.

.. csv-table::
   :header-rows: 1
   :widths: 70 15

   "Item", "ps"
   "clock period", "909"
   "setup uncertainty", "-27"
   "available", "882"
   "SRAM clock to output (library figure)", "218"
   "9-way one-hot select, two gate levels at SS", "110"
   "wire and two repeaters over up to 158 um", "130"
   "slot register setup", "40"
   "skew allowance between the gated bank clock and the register tree", "50"
   "5% derate on the 458 ps of path delay", "23"
   "total", "571"
   "slack", "311"

The SRAM figure comes from a typical-only model, so the budget is an estimate. The
slack of about a third of the cycle covers a slower macro model and longer detours
around the line stores.

Floorplan
=========

Outline and utilization
-----------------------

Starting utilization is 53%, defined as the standard-cell area of the scan netlist
over the placeable area, that is the core less the macros, their halos and the pin
channels. With about 51,000 instances at about 0.14 um\ :sup:`2` each (a scan flop is
0.36 um\ :sup:`2`, an inverter 0.044 um\ :sup:`2`), the cells take about 7,000
um\ :sup:`2`.

.. csv-table::
   :header-rows: 1
   :widths: 70 20

   "Item", "um\ :sup:`2`"
   "placeable area, 7,000 / 0.53", "13,200"
   "macros, 1,556 + 8 x 702 + 2 x 2,793", "12,760"
   "bank pin channels, 4 x 6 um x 42 um", "1,008"
   "line-store and fetch-buffer pin channels, 4 um x (2 x 84 + 46.8) um", "859"
   "2 um halos on the other macro edges that face logic", "910"
   "core", "28,740"

At 1.4:1 a core of 28,740 um\ :sup:`2` is 200.6 x 143.3 um, so our first estimate is
200 x 143 um (28,600 um\ :sup:`2`), with the core equal to the die. The sign-off
figure ``utilisation_pct`` counts the macros too, (7,000 + 12,760)/28,600 = 69%, so
it reads much higher. The README gives both.

The outline is fixed at RTL freeze. The scan netlist of the frozen RTL (48,371 cells,
12,657 flops to scan) takes 8,657.0 um\ :sup:`2` of cells, not 7,000, and the halos and
pin channels as built take 2,997 um\ :sup:`2` beside the macros' 12,760. The floorplan
script solves for the core that holds this netlist at 53% of the placeable area, and the
frozen outline is what it solves for this same netlist: core 213.408 x 151.200 um inside
a 2.16 um margin, die 217.728 x 155.520 um (33,861 um\ :sup:`2`, 1.40:1).

The starting utilization of that outline reads 52.4%, not 53%, for two reasons. The
solve snaps the core up to whole sites (0.054 um) and rows (0.27 um), and the keep-out
area is not a smooth function of the core. The line stores and the fetch buffer are
placed from the top edge on a 2.16 um grid, so one row more or less moves them and the
blockages that fill the gaps beside them by 100 to 170 um\ :sup:`2`, while the row
itself adds only 58 um\ :sup:`2` of core. The solve takes the keep-out area of its
previous pass, so it alternates between two core heights a row apart and stops after its
sixth pass on the taller one:

.. csv-table::
   :header-rows: 1
   :widths: 10 30 20 20 20

   "Pass", "Core (um)", "Keep-outs (um\ :sup:`2`)", "Placeable (um\ :sup:`2`)", "Utilization"
   "3", "212.976 x 150.930", "15,890.8", "16,253.7", "53.3%"
   "4", "213.300 x 151.200", "15,785.0", "16,466.0", "52.6%"
   "5", "212.922 x 150.930", "15,924.1", "16,212.2", "53.4%"
   "6", "213.408 x 151.200", "15,757.1", "16,510.2", "52.4%"

The last pass needs 32,258.0 um\ :sup:`2` of core (8,657.0 / 0.53 plus the previous
pass's 15,924.1 of keep-outs), which gives 151.178 um of height, snapped up to 151.200.
With that core the keep-outs come to 15,757.1 um\ :sup:`2`, 167 less than assumed, so
the cells fill 8,657.0 / 16,510.2 = 52.4% of the placeable area. No core on the row grid
gives exactly 53%, and a core one row lower gives 53.3 to 53.4%. We kept the outline
that was frozen with the RTL. Its start 0.6 points lower leaves a little more room for
the clock tree and the repair buffers. The sign-off figure with the macros reads 69.0%.
The passes above were printed by a copy of the floorplan script with one more line of
output in its loop, run on the frozen netlist.

Macro placement
---------------

.. csv-table::
   :header-rows: 1
   :widths: 35 20 10 35

   "Macro", "Size (um)", "Count", "Place"
   "fakeram7_64x256 (fetch buffer)", "33.25 x 46.8", "1", "north edge, west part"
   "fakeram_256x64 (window bank)", "16.72 x 42.0", "8", "one row along the south edge"
   "fakeram7_256x256 (line store)", "33.25 x 84.0", "2", "west and east edges, above the bank row"

Every macro has its pins on M4 along one vertical edge (the west edge in R0). The
orientation is R0 or MY only, chosen so that the pin edge faces the logic.

* The eight banks form one row along the south edge, as four mirrored pairs whose pin
  edges face a shared 6 um channel. The row is 8 x 16.72 + 4 x 6 = 158 um long and
  42 um high, centred, so 21 um remain at each end.
* Above the bank row a band across the width holds the slot registers and select
  multiplexers, with the lane array in the centre above it.
* The two line stores sit against the west and east edges at their north ends, from
  69.12 to 153.12 um, pins towards the centre (the west one in MY).
* The fetch buffer sits at the north edge, just east of the west line store, under the
  west end of the ``m_axi_r*`` pins. Fetch and reconstruction lie between it and the banks.
* The output FIFO and the stream master sit in the east part of the north edge, under
  the ``m_axis_*`` pins.
* The AHB registers, the crossings, the reset synchronizer and the scheduler sit in
  the south-west corner next to the west end of the bank row.

Pins
----

The north edge holds all 276 AXI and stream pins (71 on the AR channel, 137 on R and
68 on the stream), in the order of the abutting network interface, which is by AXI channel
and then in the order of the port table. They are on M5, whose vertical tracks have a
pitch of 48 nm. The pins script spreads them evenly over the whole edge, each on the
nearest track, from x = 2.172 to 215.580 um. That gives steps of 0.768 um (16 tracks),
with 46 steps of 0.816 um (17 tracks) to fill the core width. The first plan set a
fixed 0.672 um pitch over 185 um of a 200 um edge. One layer is enough, and M7 stays
free for the signals that cross the north part of the block.

The west edge holds 125 pins on M4 (horizontal, 48 nm pitch). The west line store and
its halo block M1 to M4 from y = 67.12 um upwards, so all the west pins lie below it,
spread from y = 2.172 to 67.116 um in steps of 0.528 um (11 tracks), with 11 steps of
0.480 um (10 tracks). From the north end down they are ``clk``, ``rst_n``, ``hclk``,
``hresetn``, the AHB port, ``irq``, ``scan_en``, ``test_mode``, then the 16 scan inputs
and the 16 scan outputs. The first plan put the scan pins above a lower line store,
which moved north when the floorplan was built.

The pin order is kept in the repository and delivered with the hand-off views.

Power grid
==========

Supply enters from bumps on a 50 um pitch over the whole block, VDD and VSS
alternating, on M9. A 200 x 143 um block has about 4 x 3 = 12 bump sites, six per
rail.

* M8 and M9 carry power only, with straps under every bump row and column.
* Each bump is modelled as feed points over its pad footprint on the M9 straps, not
  as one point.
* Below M8 the grid has M1 rails and straps on M5, M6 and M7, with M2 or M3 added
  where the drop requires. The macros' M4 power pins connect through the M5 straps
  that cross them.
* The lane array draws the peak current, so the grid is denser over it and its
  placement density is capped to keep routing tracks free. The cap is set in the
  floorplan script, and the rest of the logic must still fit.

IR budget
---------

The limit is 3% of the supply per rail at 1.25 times the peak-workload power. Static
drop scales with current, so this is 3% / 1.25 = 2.4% at the workload's own power.
The peak workload is full-rate streaming of a high-texture frame through a dense
kernel, with activity from the testbench's sustained run.

The macros at full rate draw 8 x 3 mW (256x64) + 2 x 6 mW (256x256) + 5 mW (64x256)
= 41 mW, which is 1.43 W/mm\ :sup:`2` over 0.0286 mm\ :sup:`2`. The cells add about
24 mW until the first power run on the sustained workload gives their figure, so we
expect about 65 mW, or 2.3 W/mm\ :sup:`2`. On this kit a single feed point per bump
measured 2.7% at 1.6 W/mm\ :sup:`2`, and alternating rails double the area each bump
feeds, so spread feeds and a dense upper grid are needed from the first floorplan.

We split the 2.4% as follows:

.. csv-table::
   :header-rows: 1
   :widths: 60 20

   "Part", "Drop"
   "bump spreading, feed points to the M8 straps (M9, M8)", "1.0%"
   "grid below M8, down to the M1 rails and the macro pins", "1.4%"
   "total at the workload", "2.4%"

The lower grid gets the larger share because the lane array's M1 rails carry the
densest current. The drop is first analysed on the floorplan with the macro figures,
before placement, and each part is checked against its share. The figures that rest on
the macro powers are estimates.

Cell count at first synthesis
=============================

We counted cells per unit at the first synthesis of the full RTL (run r01 in runs/, RTL
commit c1ddfbc) and again after the lane and fetch paths were shortened (run r03, commit
cccb517). The counts include the tile scheduler, stencil control, output FIFO and stream
master under window access, because they were built in that unit.

.. csv-table::
   :header-rows: 1
   :widths: 40 15 20 20

   "Unit", "Planned", "First synthesis (r01)", "Current (r03)"
   "stencil lane (each)", "7,000", "5,765", "6,215"
   "stencil, four lanes", "30,000", "24,463", "26,275"
   "reconstruction", "10,000", "3,747", "3,718"
   "window access", "6,700", "14,625", "14,679"
   "fetch and control", "5,000", "2,856", "3,225"
   "top level (buffers and glue)", "", "691", "704"
   "total", "51,700", "46,382", "48,612"

The total came within 6% of the plan, but its split did not. Reconstruction is a third of
the plan, because the transform passes use one alternating transpose array and the
rounding offset is folded into the DC term. Window access is more than twice the plan,
because the seam also needs a 36-to-1, 72-bit read select into a five-row window register
and the line stores need 384 flops of read and write registers, and because the scheduler,
stencil control and output FIFO were counted with it. The planned size is corrected to
about 48,600 cells. Nothing was added or cut to reach a size. The locked sign-off limits
give 102,000 cells as the planned size, twice the specification's 51,000; the size check is
held to the specification's figure in the closing notes, not to that limit.

Since r03 each lane keeps its own 108-bit copy of the kernel and adds in four two-input
stages instead of two, which together cost about 450 cells per lane.

Main risks
==========

* The north edge holds all 276 AXI and stream pins, and the fetch and stream paths
  must reach a stencil set among eight banks and two line stores.
* The bank read path must fit an SRAM read, a 9-way select and up to 158 um of wire in
  one 909 ps cycle. The budget above rests on a typical-only SRAM model.
* The lane array is the densest logic and sits under the tracks that the grid needs.
* Static IR needs spread bump feeds and a dense upper grid from the first floorplan to
  stay within 2.4% at the workload.
* SLVT is limited to 32% of cells. The lanes and the bank read path are where it will
  be spent.
* A slow or stalling memory makes the stencil wait on block rows. Every wait is gated
  by a count, and the write-buffer occupancy is checked by an assertion.

Release 1.1: row-mark ECO
=========================

Release 1.1 adds the row-mark interrupt of the interface specification (sections Registers
and Row mark) as a functional ECO on the routed database of release 1.0. The 1.0 RTL, bench
and scripts stay as they are, so ``make`` still builds the 1.0 layout byte for byte. The RTL
and test changes are patches in ``eco/`` that make applies to a copy under
``build/eco1/src``. The copy is synthesized with the unchanged synthesis script, the patch is
computed against the 1.0 netlist and copied into the routed database, and the level
``monviso_eco1`` signs off the result with the same limits.

Logic
-----

The change touches ``ahb_regs``, ``engine_ctrl``, ``control`` and the top, and nothing in the
data path.

* ``ahb_regs`` holds ROW_MARK (7 bits) at word 13, next to KERNEL4. Word 13 joins the
  configuration range, so a write to it while a start is pending waits as the other
  configuration writes do. IRQ_STATUS and IRQ_ENABLE gain bit 2, the read multiplexer returns
  ROW_MARK and the new bits, and ``irq`` ORs in bit 2.
* ``engine_ctrl`` captures ROW_MARK into ``shadow_row_mark`` with the rest of the
  configuration. It registers the accepted TLAST beat of the stream (TVALID, TREADY and
  TLAST at the port) as ``tile_accepted`` and counts tiles in ``tile_column`` (5 bits,
  compared with the captured width) and tile rows in ``tile_row`` (7 bits). Both counters
  clear at the frame start and in engine reset. When the last tile of row
  ``shadow_row_mark`` is accepted, ``row_req`` rises.
* ``row_req`` rises at the first ``clk`` edge after the edge that accepts the beat, on the
  same edge as ``done_req`` for the last row of a frame. ``tile_accepted`` registers the
  accepted TLAST beat as ``frame_done`` registers the frame's last beat, and ``row_req`` and
  ``done_req`` follow those two registers. A MARK of TH or more never matches, since
  ``tile_row`` stops at TH-1 within a frame.

The stream inputs are taken at the top from the output register and the TREADY port, so
the stream unit itself is unchanged.

Crossing
--------

The row event crosses to ``hclk`` as a four-phase level handshake, built like the done
handshake.

* ``row_req`` (``clk``) rises on the row event, falls when the synchronized ``row_ack`` is
  1, and clears in engine reset, so an event that has not crossed when the engine resets is
  lost.
* ``row_ack`` (``hclk``) is the registered output of the two-flop synchronizer
  ``row_synchronizer``. It follows the level every cycle, also during ``hresetn``, so a
  level that rises during an AHB reset gives no event after it. IRQ_STATUS.ROW sets when
  the synchronized level is 1 while ``row_ack`` is still 0.
* ``row_ack`` crosses back through ``row_ack_synchronizer`` to clear ``row_req``.

A handshake takes about two cycles of each clock each way, against at least 512 cycles
between two row events, so the level is always back at 0 before the next one. With
MARK = TH-1 the row and done levels rise on one ``clk`` edge and pass separate
synchronizers, so ROW and DONE set in the same ``hclk`` cycle or one cycle apart. The
sign-off configuration lists both levels with the other handshake levels, and
``config_row_mark`` to ``shadow_row_mark`` falls under the existing qualified entry of the
configuration. No timing exception is added.

Patch
-----

Synthesis of the patched copy gives 48,838 cells against 48,371 for release 1.0, but its
gate names differ everywhere, so the patch is computed rather than taken as the netlist
difference (``scripts/eco_patch.py``):

1. Registers are matched by name. The 35 registers that only the new netlist has are new.
2. For every register of ``u_control`` in both netlists, the combinational cone in front of
   its data pin is compared as a function of register outputs and ports, by a SAT proof of
   each pair of cones. Ten cones changed: ``s_ahb_hrdata[6:0]`` (the ROW_MARK and IRQ
   reads), ``irq``, and ``s_ahb_hreadyout`` and ``s_ahb_hresp`` (word 13 joins the
   configuration range). All other cones are proved equal.
3. The cones of the new and changed registers are copied from the new netlist into the
   database. A gate whose function and input nets equal those of a gate already there
   reuses that gate's output.
4. The changed registers' data pins move to the new cones, and the gates that then drive
   nothing are removed, back to the first gate that still has a load.

The new registers, in their units:

.. csv-table::
   :header-rows: 1
   :widths: 20 50 10 20

   "Unit", "Registers", "Flops", "Clock"
   "``ahb_regs``", "``config_row_mark``, ``irq_status[2]``, ``irq_enable[2]``", "9", "``hclk``"
   "``ahb_regs``", "``row_synchronizer`` (2 stages), ``row_ack``", "3", "``hclk``"
   "``engine_ctrl``", "``shadow_row_mark``, ``tile_accepted``, ``tile_column``, ``tile_row``, ``row_req``", "21", "``clk``"
   "``engine_ctrl``", "``row_ack_synchronizer`` (2 stages)", "2", "``clk``"

The computed patch has 290 gates copied, 47 gates reused, 78 gates removed and the 35
registers, so 325 cells are added. Where a net that the patch reads drives plain buffers, the
layout stage connects each new input to the buffered copy nearest to its cell. The bounds of
the level's goals follow from the patch:

* cells added at most 400: the 325 cells of the patch and up to 20% more for the buffers and
  sizing of the patch's own repair;
* cells removed at most 100: the 78 gates of the old cones, with room for a different sweep;
* nets routed again at most 1,200: the patch changes the pins of at most 660 nets (every net
  on a pin of an added or removed gate or a new register, the ten changed data nets, and a
  scan net and a clock leaf for each new register), 20% more for the repair gives 792, and
  the detailed router moves the wires of neighbouring nets to make room, for which we allow
  half as many again.

Placement, scan and clock
-------------------------

Each new cell starts at the mean place of the placed cells on its nets, and the legalizer
puts it in a free site nearby with every start cell LOCKED, so no start cell moves. The new
cells sit beside the control logic that they join, in the same rows.

Each new register becomes a scan flop of the same kind as the 1.0 flops (SDFHx1, enable on
the ``scan_en`` net of its predecessor). It joins a chain of its own clock directly after the
nearest register that sits on an ungated leaf of that clock's tree, among the chains that are
still short enough for it, so the ``clk`` chains stay within two flops of each other as in
release 1.0. The ``hclk`` registers all go into chain 15, and the 23 ``clk`` registers spread
over the 15 ``clk`` chains, which now hold 829 or 830 flops (828 or 829 in release 1.0) and
chain 15 244 (232). No scan port is added and no chain ends on a new register. A new
synchronizer's second stage follows its first stage, and no register is put behind a
synchronizer's first stage.

A new register hangs on the nearest leaf net of its clock's ungated tree that has taken
fewer than three new registers, so the clock tree gets no new cell and no leaf's slew and
latency move much. The 35 registers went onto 18 leaves.

Repair and routing
------------------

Synthesis leaves the copied gates at their smallest drive. With every start cell and start
net set dont_touch, the router's repair sizes and buffers the patch alone, for slew,
capacitance, setup with a 20 ps margin and hold with 10 ps, and the legalizer places the
added buffers with the start cells locked again. The lanes, whose paths set the 1.0 setup
slack, are not touched. Only the nets whose pins changed, or whose cells moved, lose their
wires and are routed again, first globally and then in detail (611 nets in the released
layout). The detailed router also moves the wires of neighbouring nets to make room, and no
option holds them, so the frozen check counts 939 rerouted nets. M8, M9 and V8 carry only the
power grid and are unchanged, which the level's frozen table checks.

Verification
------------

The test patch adds the row event to the model (``row_event_beat``, the index of the beat
whose acceptance sets ROW, or none for a MARK of TH or more) and to the bench's reference.
The sign-off runs at most twelve bench runs, so the row-mark checks run inside the existing
runs, each part from a fresh reset of both domains after the 1.0 test.

.. csv-table::
   :header-rows: 1
   :widths: 20 80

   "Run", "Row-mark part"
   "``edges_w1``, ``edges_w2``", "frames of 1x1 to 3x3 tiles and one of 1x128; MARK 0, a middle row, TH-1 (127 in the tall frame) and TH or more; ROW sets once, after the accepting beat and within 12 ns of it; at TH-1, ROW and DONE at most one ``hclk`` cycle apart and ``irq`` one cycle behind ROW"
   "``registers``", "reset values, every bit of ROW_MARK and IRQ_ENABLE, words 0x038 and those one address bit from 0x034, ``irq`` against IRQ_STATUS AND IRQ_ENABLE, W1C of ROW in every cycle across the event, a ROW_MARK write behind START and one during a frame"
   "``backpressure``", "TREADY held low for 400 cycles on the TLAST beat of the mark row, then random TREADY"
   "``reset_engine``", "engine reset in row 0 (no ROW), first read after the reset, engine reset after ROW, and a ROW_MARK write held behind a dropped start"
   "``reset_ahb``", "AHB reset in row 0 (ROW sets at the end of the captured mark row), first access after the reset, a row event during a long ``hresetn`` (lost), and ``hresetn`` during the capture"

Three expectations of the 1.0 bench change with the new bits, because every frame now sets
ROW at its reset MARK of 0: ``registers`` reads IRQ_ENABLE with a mask of 0x7, checks word
0x034 as ROW_MARK and takes 0x038 as the unmapped word, and the IRQ_STATUS checks of
``axi_latency`` and ``reset_engine`` mask or clear ROW. The stimulus of the 1.0 runs is
unchanged.


Release 1.2: 1.25 GHz grade
===========================

Release 1.2 is a faster grade of the same block for a SoC whose network runs at 1.25 GHz. It
is a new base, laid out from RTL, with the function of release 1.1 (row mark included). The
sign-off level is ``monviso_1g25``. Make applies ``eco/rtl.patch``, ``eco/tests.patch`` and
the grade's own ``grade/rtl.patch`` to a copy of the sources under ``build/1g25/src``, so
``rtl/`` and ``eco/`` stay as released and releases 1.0 and 1.1 still build byte for byte.
The grade's bench is the locked bench with the locked test patch, run with the grade's
period (``+period_ns=0.8``), so the power workload runs at 1.25 GHz.

Targets
-------

.. csv-table::
   :header-rows: 1
   :widths: 40 30 30

   "Item", "Grade", "Release 1.1"
   "``clk``, setup at SS (0.63 V, 100 C), hold also at FF", "800 ps", "909 ps"
   "``hclk``, scan shift", "2.0 ns, 10 ns", "unchanged"
   "uncertainty, on-chip variation", "27 ps setup, 8 ps hold, 5%", "unchanged"
   "``m_axi_*``", "320 ps in and out (40%)", "360 ps"
   "``m_axis_tready`` / stream outputs", "320 ps (40%) / 360 ps (45%)", "360 ps / 410 ps"
   "``s_ahb_*``", "1,000 ps each way", "unchanged"
   "throughput", "512 cycles a tile, 5 Gpixel/s", "512 cycles, 4.4 Gpixel/s"
   "outline, pin order and edges", "those of 1.0, die at most 33,862 um\ :sup:`2`", ""
   "static IR drop", "2.4% at the workload", "2.4%"
   "macro power for IR", "3.41, 6.82 and 5.68 mW", "3, 6 and 5 mW"
   "SLVT share", "at most 32% of cells", "at most 32%"
   "cells", "at most 102,000", ""

Four pixels a cycle at 1.25 GHz give the 5 Gpixel/s. The macro figures are the 1.0 figures
scaled by 909/800, since their power follows the access rate. The two facts that the
architecture fixes still hold: window-bank read data passes its bank select into a slot
register in the same cycle, and a block takes at most 24 cycles from the fetch-buffer read to
its last bank write. The grade changes neither path.

RTL changes
-----------

The 1.1 RTL was synthesized and placed unchanged at 800 ps first (run r20). Its placed worst
slack was -32.8 ps, and the worst endpoints were the first stage of the lane multipliers: 52
endpoints from the pre-add sums into the two 14 x 6 partial products, down to -32.8 ps, and
103 from the lane's kernel copy into the same registers, down to -6.1 ps. Each partial product
ended in a carry chain of 13 cell levels.

.. csv-table::
   :header-rows: 1
   :widths: 25 45 30

   "Unit", "Change", "Reason"
   "``lane_multiply``", "three stages: three digit products of four coefficient bits (two unsigned, the top one signed), then the two low digits added, then the high digit added", "r20: the multiplier's first stage is the worst class; after routing +17.7 ps against +10.7 ps"
   "``monviso_pkg``, ``stencil_lane``", "``LANE_LATENCY`` and the lane's stage count from 8 to 9", "the extra multiplier stage"

The other classes of the trial (reconstruction's transpose from +9.8 ps, the stencil's token
register into the pre-add from +12.1 ps, the adder tree from +19.1 ps) met at placement and are
unchanged. The output flags of ``stencil`` follow ``LANE_LATENCY``, and the output FIFO reserves
its entries when the stencil issues a beat, so its depth of 16 still covers the lane pipeline
(14 beats in flight with TREADY at 1) and the stream keeps one beat a cycle. At the ports, with
TREADY held at 1, every beat leaves one ``clk`` cycle later than in release 1.1 on the same
stimulus. Under backpressure a beat leaves when TREADY takes it, which can be the same cycle as
in release 1.1. The interface specification says so in its section on the stream master.

Constraints
-----------

There is one SDC per mode for all levels. The engine period and the engine-side port budgets
are Tcl variables that the SDC reads from the environment (``CLK_PERIOD_PS``,
``AXI_DELAY_PS``, ``STREAM_DELAY_PS``). Each level's sign-off configuration sets them in the
``vars`` of its modes, and make exports the same values from the functional mode
(``scripts/level_vars.py``), so synthesis, layout and sign-off read one set of constraints.
An SDC line that synthesis cannot run fails the synthesis step.

.. csv-table::
   :header-rows: 1
   :widths: 30 20 20 30

   "Level", "``CLK_PERIOD_PS``", "``AXI_DELAY_PS``", "``STREAM_DELAY_PS``"
   "``monviso``, ``monviso_eco1``", "909", "360", "410"
   "``monviso_1g25``", "800", "320", "360"

TREADY and the scan ports take the AXI budget. The bounds on the engine reset and the clock
crossings stay at one engine period, now 800 ps. In shift mode the AXI and stream ports keep
their functional budgets, so the grade's configuration holds the shift-mode ports to 320 ps.

Floorplan and placement
-----------------------

The outline, the pin order and the edges are those of release 1.0. The macros stay where they
are, because the data flow that placed them is unchanged and no class of the trial runs into a
macro: the bank row feeds the slot registers and the lane array above it, the line stores sit
at the ends of that band, and the fetch buffer lies under the ``m_axi_r*`` pins.

The grade's scan netlist takes 9,753.0 um\ :sup:`2` of cells against 8,657.0 in release 1.0,
mostly the multipliers' 1,880 new registers. On the same placeable area of 16,510.2
um\ :sup:`2` the starting utilization is 59.1%, not 53%, and the sign-off figure with macros
rises accordingly. The lane array keeps its density cap of 80%.

Synthesis leaves the drive strengths and fan-out buffers of the multipliers' sum bits to
layout, and placement's own repair fixes only slew and load, so the grade also repairs setup
at placement. That takes the placed worst slack from -57.8 ps to +20.9 ps (r20). The tree and
routing stages are those of release 1.0.

SLVT budget
-----------

The limit is 32% of the cells. Synthesis and the timing repairs choose the threshold
voltage of each cell by its timing, from the RVT, LVT and SLVT libraries. We change the RTL
first and use the SLVT share as a lever only for what the RTL changes leave. The trial
synthesis used 11.7% SLVT, the grade's synthesis 9.4%, and the routed netlist of r24 7.6%, so
the lever was not needed.

IR plan
-------

The grade keeps release 1.0's bump plan (4 x 3 bumps on a 50 um pitch, VDD and VSS
alternating) and its grid below M8. Power scales with the clock: the cells' switching and the
macros' figures rise by 909/800, and the three-stage multipliers add registers, so we expected
about 120 mW against 101.75 mW in release 1.1, and a drop of about 2.3% on the 1.1 grid.

The first sign-off of the grade (run r22, on the layout of trial g5 of r20) stopped its power
and IR checks on a configuration error. Run alone on the same layout they gave 122.07 mW and
2.58% on VSS at the bottom-left corner beside the first bank, 63 um from the nearest VSS feed
point. Of its
18.1 mV, 1.5 mV built up along the M1 and M2 rails, and the rest came through the straps from
the bumps, so the spreading on M8 and M9 limits it. Those straps are already at the deck's
widest, 2 um (M8.W.5, M9.W.5), so the grade closes them up to the deck's spacing of 1 um for
long edges (M8.S.8, M9.S.8) and puts four groups of four straps in each bump pitch instead of
three. Each net then has 32% of M8 and M9 against 24%, and more of each pad lies over straps of
its net, so the feed points rose from 192 to 288 a net. The drop fell to 1.81% on VDD and
1.73% on VSS at 121.99 mW (run r23, power and IR alone), against the limit of 2.4% at the
workload. The lower layers and the lane array's denser M5 and M6 straps are unchanged. The
grade's whole sign-off judges the closer straps against the deck, the grid check and timing.

Spare cells
-----------

The grade carries spare cells so that a later fix can be made in metal alone. After global
placement, ``flow/spares.tcl`` puts an island on each point of a 17 x 12 grid over the core
that lies outside the macros and their 6 um halos. A full island holds a tie-low cell, twelve
gates (two NAND2, two NOR2, two inverters, a buffer, AND2, OR2, AOI22, OAI22 and AO21, all RVT)
with every input tied low, and one SDFHx1 scan flop with D tied low. The lane array's routing
is the tightest of the block, and full islands on its grid points made three hot spots in
global routing in a trial of r20, so the array takes a small island (tie cell, NAND2, NOR2,
inverter, AOI22 and the flop) on every other point. There are 65 islands and 654 cells, about
1% of the block. Every placed cell lies within 18 um of an island's centre, and half of them
within 6.3 um (on the layout of r24). Detailed placement legalizes the islands with the rest
of the logic, and global routing had no overflow with them. The gates are dont_touch, so
repair neither sizes nor removes them. The flop hangs on ``clk`` and joins a ``clk`` chain in
the stitch, so it is clocked and scanned like any other register.

A metal-only ECO takes the gates it needs from the nearest islands. Their inputs are cut from
the island's tie net and wired to the nets of the fix, and their outputs to the loads. A new
register uses the island's flop: D is cut from the tie net, and its clock and scan connections
stay. Only the nets whose pins change are routed again, with every other wire held where it
is, and no cell is placed, moved or resized. Release 1.3 below is the first such fix.

Verification
------------

The grade runs the locked bench with the locked test patch at 800 ps: all twelve runs pass on
the RTL and on the routed netlist, and the workload measures 512 cycles a tile. On the patched
RTL the sign-off's mutants caught both mutants of the grade's changed files. One survivor of
the draw, in 1.0 logic of the write buffer's age order, is caught by an added bench of its own
(``tb_grade/write_buffer_tb.sv``): twelve frames of 2 to 3 by 3 to 4 tiles under random TREADY
and memory latency, checked beat by beat against the reference. The sign-off runs it with seeds
1 to 4. These are the first four seeds in order, chosen by that rule alone, and they stay
whatever the runs show, so that no seed is kept because it passes or keeps an assertion quiet.
The other two survivors are those of release 1.0. CI runs the grade's function checks on its
patched copy and the early check on its synthesized netlist. The first whole sign-off at the
grade's commit passed (r24).

Release 1.3: metal-only fix
===========================

Release 1.3 changes one rule of the row-mark interrupt on the 1.25 GHz grade, in metal alone.
Review E1 of release 1.1 found that IRQ_STATUS.ROW sets in every frame at the reset MARK of 0,
so software of release 1.0 that compares IRQ_STATUS exactly reads 0x5 where it read 0x1. From
release 1.3 on, ROW sets only at an ``hclk`` edge at which IRQ_ENABLE.ROW is 1, and a row
event that reaches ``hclk`` while it is 0 is dropped. Nothing else changes. The interface
specification gives the outcome where the rule meets other requests (section Interrupts).

The base masks of release 1.2 are taken as made. The cells, their places and the fill stay
exactly as they are, and only metal and via layers change. The level is
``monviso_1g25_eco1``, with the grade's limits unchanged, and its RTL and test changes are
patches in ``eco/`` that make applies after those of releases 1.1 and 1.2.

Change
------

In ``ahb_regs`` the set term of IRQ_STATUS.ROW becomes the row event AND the IRQ_ENABLE.ROW
register. The register is read as it stands before the edge, so a write of IRQ_ENABLE on the
edge at which the event arrives does not count yet: a write of 1 drops the event, and a write
of 0 lets it set ROW. A W1C of ROW on that edge loses to the set, as it does for DONE.

The synthesized netlist of the changed RTL differs from the grade's in two registers, found by
the cone comparison of release 1.1: IRQ_STATUS.ROW, and bit 2 of HRDATA, which reads the next
value of IRQ_STATUS. Copying their new cones as release 1.1 did would take 112 new gates,
because synthesis built the read multiplexer afresh.

Spare gates
-----------

A metal-only fix must be built from the islands, so ``scripts/eco_spares.py`` looks for a
single gate input of the grade's logic whose old value, ANDed or ORed with one signal of the
new logic in either polarity, gives both registers their new function and leaves every other
register behind that gate as it was. The new signal is the one that the new cones read and the
old ones don't (here the IRQ_ENABLE.ROW register). Random simulation over 4,096 vectors sorts
the candidates, and the chosen fix is then proved by the cone comparison.

Two inputs qualify, both of the AO21 that ORs the row event (synchronized request AND NOT
acknowledge) into the held status bit. We take A1, the synchronized request, so the fix is
``A1 = row_sync AND irq_enable[2]``. The scan flops give only QN, and both QN nets exist, so
the function maps onto one NOR2 of the inverted signals, with no inverter. Every island holds a
NOR2. A function that no single island gate gives from the nets at hand is built from a gate
and an inverter of one island.

The AHB register logic (769 cells) is spread over x 2 to 60 um and y 38 to 105 um, and the
fix's three cells stand at about (41, 90 to 97) um. The nearest islands are 27 at (45.5, 71.3)
and 38 at (45.5, 96.8), both small islands of the lane array's kind, then the full islands 16,
12 and 17 on the west side and 44 at (45.9, 109.5). The script takes the free gate of the right
kind nearest to the centre of the pins that it will join: NOR2 ``spare_38_gate1``, 10.3 um
away. The island's other gates and its flop stay tied.

Layers
------

Five nets gain or lose a pin: the new net from the NOR2 to the AO21, the two QN nets that feed
the NOR2, the synchronized request (which loses the AO21 input), and island 38's tie net
(which loses the NOR2's inputs). The stage routes a touched net again as a whole, so it loses
all of its old wires. The four nets that exist in release 1.2 lie on M2 to M4 with V1 to V3,
so those six layers change in any case, and the new net is routed on the same layers. V4 and
every layer above stay as released. Six masks are therefore what a reroute of whole nets
needs. Keeping the four old trees and redrawing only the stubs at the changed pins could leave
V3 and M4 as released as well, but the router can't extend a held tree, so we did not try it.

Signal wiring starts on M2 in this kit, and M1 carries only the cells, the rails and the M1
pads of the V1 vias. A V1 via added or removed at a pin leaves M1 as it was where its pad lies
inside the pin, which the mask list checks: it compares the merged M1 of the two streams and
fails if M1 or any layer of the cells differs. The fill is the filler cells. The flow draws no
metal fill, so there is none to hold. The mask list of the hand-off gives the layers that
differ in the GDS and their shape counts.

Holding the other wires
-----------------------

The router moves neighbouring wires and clock trunks even when they are marked FIXED or
dont_touch, so the stage routes in a scratch session read from the patched DEF. There every
net but the five becomes special wiring, each shape of its wire a box at exactly its place
(67,947 nets and 1.27 million shapes), and global and detailed routing see them only as
obstructions. The five nets' wiring is then spliced into the patched DEF.
``scripts/def_splice.py`` checks that the patched DEF equals the grade's outside the NETS
section and in every untouched net's entry, character for character, and the database is read
back from the spliced DEF. The sign-off's ``[frozen]`` table holds the ports, pins, pin order,
outline, placement, base layers and clock tree, and V4 to M9.

Timing of the new path
----------------------

The NOR2 adds one gate and about 20 um of wire to the path from the request synchronizer's
second stage through the AO21 to IRQ_STATUS.ROW and on through the read multiplexer to HRDATA,
inside ``hclk`` at 2 ns, where that path had over a nanosecond to spare in release 1.2. The
path from the IRQ_ENABLE register through the NOR2 is new. Every other load of the four
rerouted old nets (gates of the read multiplexer and the status logic, the acknowledge
register and two scan inputs) sees new wire too, so ``make 1g25_eco1-patch-paths`` reports
the worst setup and hold through the NOR2 and through every rerouted net at SS and FF, and the
run record gives them.

Verification
------------

The test patch restores the three expectations of the 1.0 bench that release 1.1 changed,
where ROW is not enabled, and adds runs with ROW enabled and disabled, with IRQ_ENABLE.ROW
written in the cycle in which the event arrives, with each reset alone in mid-traffic, and
with an access in the first cycle after each reset ends. Mutants run with the sign-off's draw
and three more seeds. The fix is proved twice: by the cone comparison when it is chosen, and
by the sign-off's equivalence of the final netlist to the RTL. The sign-off's frozen check
compares the layout with the grade's DEF, and its goals allow no cell added, removed, moved or
resized and at most the five nets that the stage reroutes.

Release 1.4: power recovery
===========================

Release 1.4 lowers the power of the 1.25 GHz grade on the sign-off's workload from 122.17 mW to
at most 116.0 mW, with the function of release 1.3 cycle for cycle at the ports. The clock of
800 ps, the port budgets, the outline, the pin order, the grid's limits and the spare islands
stay as they are. The level is ``monviso_1g25_lp``, a new base from RTL through the same flow
as the grade. Its RTL change is ``lp/rtl.patch``, which make applies after the patches of
releases 1.1 to 1.3, and its bench is the locked bench with the test patches of releases 1.1
and 1.3 and the added benches.

Of the 122.17 mW, 46.6 mW are the specification's macro figures, which no implementation
changes, so the 6.2 mW to save are 8% of the 75.6 mW that the design controls. Run r34 breaks
the power down by unit and by kind, and each measure below answers a line of it.

Measures
--------

.. list-table::
   :header-rows: 1
   :widths: 28 44 12

   * - Measure
     - Cause in the breakdown (r34)
     - Expected saving
   * - Clock gate in front of each line store, enabled by its registered chip enable
     - The stores' clocks run every cycle, and the SRAM model charges 1.345 pJ on every clock
       edge whether the macro is enabled or not. The stores are enabled in 40 of 512 cycles,
       so 92% of their 6.73 mW of clock power is idle.
     - 6.2 mW
   * - Clock gate in front of the fetch buffer, enabled by its chip enable
     - The buffer is enabled in 160 of 512 cycles (32 writes of two beats, 128 block reads), and
       its clock runs in all of them.
     - 2.3 mW
   * - Clock gates on the fetch unit's burst state and on each half of the write word
     - About 520 flops of the fetch path (write word, read data, burst addresses) are clocked
       every cycle and change in 64 beats and eight bursts a tile (0.76 mW).
     - 0.6 mW
   * - Clock gate on each lane's kernel copy, and on the engine's shadow registers
     - The 431 flops of the lanes' kernel copies and the 108 of the engine's kernel hold their
       value for the whole frame, clocked every cycle at about 1.5 uW each (0.83 mW).
     - 0.6 mW
   * - Power recovery after the tree (stage ``power``)
     - Combinational cells draw 14.33 mW, two thirds in the lanes, and many lie on paths with
       spare slack after the tree.
     - 0.3 mW, judged at the tree

The measures add up to about 10 mW. New clock gates and the leaf buffers behind them draw a
little, and a stopped branch saves the switching of its leaf wires as well, which the table
leaves out on both sides. The SRAM savings rest on the clock-pin energy of the SRAM views, which
have no datasheet behind them, so they are estimates, as the SRAM part of every power figure is.
The standard cells' own saving is about 1.2 mW.

The enables are the registers' own update conditions, reset included:

.. list-table::
   :header-rows: 1
   :widths: 40 40

   * - Gated group
     - Enable
   * - Line store ``s`` (macro clock)
     - its registered chip enable ``store_ce[s]``
   * - Fetch buffer (macro clock)
     - its chip enable, the OR of the write and read enables
   * - Fetch burst state and addresses
     - engine reset, frame start or a burst issue
   * - Write word, low and high half
     - a beat taken with an even or an odd beat index
   * - Engine shadow configuration
     - engine reset or the capture of a start
   * - Lane kernel copy
     - an active lane cycle while the lane's stale flag is set; the flag sets on engine reset or
       a kernel capture and clears in the next active cycle, so the copy loads after the shadow
       kernel holds the new value

Each measure was judged at placement with ``make power-estimate`` (the typical corner's power
with placement parasitics and the workload's activity on the placed netlist) against the
grade's placed design. Every measure saved power there (r36), and the recovery stage, judged at
the tree, changed no cell and is left out of the level.

Budget
------

.. list-table::
   :header-rows: 1
   :widths: 50 16 16

   * - Part
     - 1.3 (r34)
     - 1.4 budget
   * - Specification's macro figures
     - 46.60 mW
     - 46.60 mW
   * - SRAMs' own Liberty power
     - 31.52 mW
     - 23.0 mW
   * - Standard cells, clock tree included
     - 44.05 mW
     - 43.0 mW
   * - Total
     - 122.17 mW
     - 112.6 mW

The budget leaves 3.4 mW below the goal of 116.0 mW, for the new gates, for the routed wires
and for the spread between the placement estimate and the routed design.

Judged and not taken
--------------------

* **Window banks.** Their clocks already stop with their enables, and they are enabled in 362
  of 512 cycles for the five row reads and the one row write that each cycle needs. Fewer
  accesses would take wider words or a new bank order, a change of the architecture that the
  saving does not justify here.
* **Lane registers and operand isolation.** The lanes hold 6,364 of the 14,639 flops and
  two thirds of the combinational power, but on the workload they work in every cycle of the
  tile, so neither a gate nor isolation of their inputs stops anything. The lane gate now stops
  the lanes between frames as well, which the workload does not measure.
* **A clock tree built for power.** 4.64 mW of the tree's 7.23 mW lies in the lanes' gated
  branches, which run every cycle. Most of it is switching of the flops' clock pins and leaf
  wires, which larger clusters and fewer buffers do not change, while the skew that the port
  registers need binds the cluster size. We keep the grade's tree settings. The new SRAM gates
  drive their macro alone and the tree step hangs them as it hangs the bank gates.

Clock gates and scan
--------------------

Every new gate is an instance of ``clock_gate`` with ``scan_en`` on its test enable, so every
register and every SRAM is clocked in shift, as the grade's gates are. Each enable covers every
cycle in which its registers or its macro take a new value, so the function at the ports is
unchanged. The SRAM gates take the macro's own chip enable, which is a register or logic of
registers one cycle ahead, so the gate's latch sees a settled enable in the low phase.

Verification
------------

The level runs the locked bench with the test patches of releases 1.1 and 1.3 and the added
benches, and the sign-off's coverage and mutants on the patched RTL. The function is shown
equal to release 1.3's by the same bench, reference model and scoreboards on both, and by the
same tile cycle count. The four-state check runs with the new gates, and the gate-level runs
and equivalence on the final netlist. Each measure is judged at placement with the power
script, and a measure that saves nothing is dropped before routing.

Release 1.5: wide frames
========================

Release 1.5 is a derivative of release 1.4 for frames of 1 to 64 tiles wide (up to 4,096
pixels), for a sensor twice as wide as the block takes. The level is ``monviso_wide``, a new
base from RTL with its own outline. Its RTL change is ``wide/rtl.patch`` and its test change
``wide/tests.patch``, which make applies after release 1.4's patches. The clock of 800 ps, the
port budgets, the ports and their pin order, release 1.4's power measures, one tile per 512
cycles, the grid's limits and the spare islands stay. For every frame of 1 to 32 tiles the
function is release 1.4's, cycle for cycle at the ports.

Line stores
-----------

Two stores of 256 patches cover 512 patches, or 2,048 columns. A 4,096-pixel row needs 1,024
patches, so the level has four ``fakeram7_256x256`` stores and 13 macros in all.

Patch p (frame columns 4p to 4p+3) is in store p[1:0] at address p[9:2], with patch row i in
bits 48i+47:48i as before. Consecutive patches therefore rotate over the four stores, and the
stores' addresses are release 1.4's with one more bit in the store index.

The schedule of reads and writes is release 1.4's:

* A line-store row (an output row with c-2 < 0) reads one patch a cycle, word j of the tile in
  beat j. The patches of a row rotate over the stores, so each store is read at most once in
  four cycles and is idle in the other three.
* The stencil writes a tile's bottom patches during its last output row (c = 29), one a beat as
  rows 28 to 31 pass through the slot registers, and patch 0 of a first-column tile from the
  side register. A patch is rewritten only after its last read.
* A write reaches the store's pins five cycles after its beat issues, so the last writes of a
  tile can meet the first line-store reads of the next tile's row c = -2, or the side-register
  load. Release 1.4 holds a line-store beat, or the load, in a cycle in which a write of a patch
  of the same parity reaches the pins, because its two stores were split by parity. We keep that
  rule unchanged. With four stores it holds a beat in a few cycles in which the stores would
  not collide, but it keeps every beat of a frame of up to 32 tiles in release 1.4's cycle. The
  rule covers every pair of accesses to one store, since stores 0 and 2 hold the even patches
  and stores 1 and 3 the odd ones. In the 12 runs of release 1.4's bench it never holds a beat,
  and in a frame of 64 by 3 tiles it held one beat once.
* The first row of a first-column tile loads its side register in the idle read cycle at the
  end of the last row of the tile before it, and only once the new tile's block row 0 is
  drained, as in release 1.4. The load reads patch 0 of tile column 0, in store 0, under the
  same parity rule. At TW = 1 the tile before is the same column. Its write of patch 0 from the
  side register issues with the first beat of its row c = 29 and reaches store 0 five cycles
  later, while the load issues in the idle cycle after beat 15, so the load reads the patch
  after it is written.

The first-column prefetch of word 0 for rows c+3 >= 0 reads the banks and is unchanged. The
side-register load is the only line-store read outside a line-store row. With four stores each
store is idle in three of four cycles of a line-store row, and the load, like every write,
falls into such idle cycles unless the parity rule holds it.

Each store keeps its own clock gate, enabled by its registered chip enable, so a store is
clocked only in the cycles in which it is read or written, as in release 1.4. Its test enable
is ``scan_en``, so every store is clocked in shift. An assertion holds that no store is read
and written in the same cycle.

The read keeps its timing. The address and chip enable are registered one cycle after the
stencil control asks for a patch, the macro is read in the next cycle, and a registered 2-bit
store index selects one of the four outputs. The patch row alignment follows, and the result is
registered into ``read_rows``, which the slots take in the same cycle as in release 1.4. The
select grows from two inputs to four, one more level of 2-input multiplexers on the 192 read
bits.

.. csv-table::
   :header-rows: 1
   :widths: 70 15

   "Item (line-store read, 800 ps)", "ps"
   "clock period less 27 ps of setup uncertainty", "773"
   "SRAM clock to output (library figure)", "218"
   "4:1 store select on a registered index, two levels at SS", "70"
   "4:1 patch row alignment, two levels", "70"
   "wire and repeaters over up to 170 um from an outer store", "140"
   "register setup", "40"
   "skew between the gated macro clock and the register tree", "50"
   "5% derate on the 498 ps of path delay", "25"
   "total", "613"
   "slack", "160"

The bank read path keeps its structure and the bank row keeps its length of 158 um. At 800 ps
its budget of 571 ps (see Bank read path) leaves 202 ps of the 773. Both budgets rest on the
typical-only SRAM model and are estimates.

Throughput of wide frames
-------------------------

The schedule is unchanged, so a tile still takes 512 cycles in the steady state. The first
output row of a frame waits for three drained tiles (see Tile scheduler), and the 30-row first
tile row gains 32 cycles a tile on reconstruction. From 45 tiles wide this gain exceeds the
lead of 3 x 512 = 1,536 cycles before the first tile row ends, so the stencil catches up with
reconstruction there and waits once, 4 to 8 cycles at the start of tile row 1. The four bank
slots allow no larger lead. The bench's figure over the interior tile rows therefore reads 512
up to 44 tiles and slightly more from 45 tiles on in a frame of three tile rows (512.125 at 64
tiles), and 512.000 in every tile row from the second interior one on. The wait costs latency
once a frame and no throughput.

Widths
------

The width field of GEOMETRY grows to bits 5:0, and every count of tile columns grows with it:

.. csv-table::
   :header-rows: 1
   :widths: 40 20 20

   "Signal", "Release 1.4", "Release 1.5"
   "GEOMETRY width field, ``config_width_minus_one``, engine shadow", "5 bits", "6 bits"
   "``cfg_width_tiles`` (TW, 1 to 64)", "6 bits", "7 bits"
   "tile column of fetch, reconstruction and stencil control", "5 bits", "6 bits"
   "tile column of the row mark's count of TLAST beats (engine)", "5 bits", "6 bits"
   "line-store patch index (tile column, word)", "9 bits", "10 bits"
   "line-store address", "8 bits", "8 bits"
   "``MAX_WIDTH_TILES``", "32", "64"

Counts that hold TW itself take 7 bits, and the widths derived from TW grow by one bit each:
the block-row stride of TW x 128 bytes reaches 8,192 (14 bits), a frame of 64 by 128 tiles
takes 8 MiB of coded data (23 bits of offset, well inside the 40-bit address), 8,192 tiles and
2\ :sup:`22` beats. The fetch address is computed from the 7-bit ``cfg_width_tiles`` in 40 bits.
The row mark counts tile rows with a 6-bit tile column, so ROW sets at the end of the mark row
at every width. The counters that wrap (tiles issued and released, block rows issued, freed
and drained) take only differences modulo their width, which the number of tiles in flight
bounds, not TW.

GEOMETRY's reset value stays 0. Bit 5 was reserved and read 0, and release 1.4's software
writes it 0 because TW was at most 32, so that software sees the same frames and reads the same
values. Software that wrote 1 to the reserved bit gets a frame 32 tiles wider. The read mask of
GEOMETRY becomes ``0x007F_003F``. The interface specification gives the field.

Outline
-------

We derive the outline as release 1.0's was derived, from a starting utilization of 53% of the
placeable area (the core less the macros, their halos and the pin channels), with the
floorplan script solving for the core. The grade and release 1.4 ran at 59.1% only because they
kept release 1.0's outline.

Release 1.4's scan netlist takes 9,754.0 um\ :sup:`2` of cells, and the wide RTL adds only the
wider counts and two stores' access registers. Before synthesis we estimate:

.. csv-table::
   :header-rows: 1
   :widths: 70 20

   "Item", "um\ :sup:`2`"
   "placeable area, about 9,800 / 0.53", "18,490"
   "macros, 1,556 + 8 x 702 + 4 x 2,793", "18,340"
   "halos and pin channels, release 1.4's 2,997 and about 900 for each new store", "4,800"
   "core", "41,630"

At 1.4:1 with the 2.16 um margin this is a core of about 241 x 172 um. The arrangement below
argues for no other ratio. Across the north edge the two store pairs take 2 x 87 um and the
fetch buffer with its column about 50 um, which a 241 um core holds with a column of about
56 um for logic between them. In height the stores take 84 um and their halo 2, the bank row
42 and its halo 2, which leaves a band of about 41 um between them for the slot registers and
the lanes. A squarer core would squeeze the north edge, and a flatter one the band. The
floorplan script solved the core on the level's first netlist (55,166 cells, 9,755.1
um\ :sup:`2` of scan cells) as 241.110 x 171.180 um inside the 2.16 um margin, die 245.430 x
175.500 um (1.40:1, 43,073 um\ :sup:`2`), at 52.8% of a placeable area of 18,462.6
um\ :sup:`2`. That outline is fixed with the RTL in the level's settings, and the floorplan
check holds the layout to it. With the fetch buffer lowered (see Floorplan) the keep-outs grew
by 30 um\ :sup:`2`, and the start reads 52.9% of 18,432.8 um\ :sup:`2`.

Floorplan
---------

The floorplan keeps release 1.4's arrangement and adds one store beside each of the two.

* The bank row stays along the south edge, four mirrored pairs 158 um long, centred. Above it
  the band of slot registers and row selects takes the banks' read data and the line-store
  patch rows.
* Each north corner holds a pair of stores flush with the north edge, both with their pins
  towards the centre: the outer store at the edge, a 12 um column of logic, then the inner
  store. The outer store's pins face that column, which holds its address, enable and tie
  cells, and its read and write wires cross the inner store on M6, the horizontal layer above
  the macros' blockages on M1 to M4. The 384 data wires of one store need 384 of the 1,312 M6
  tracks over the 84 um height, less the grid's M6 straps. Stores 0 and 1 are the west pair (0 outer), stores 2 and 3 the east pair (3
  outer).
* The line-store read registers and the 4:1 select sit in the band below the pairs, near the
  middle, so the paths from the four stores are about equal. The longest, from an outer
  store's pins, runs about 90 um across and 70 um down, within the 140 ps of wire that the
  budget above gives.
* The fetch buffer sits east of the west pair under the ``m_axi_r*`` pins, level with the
  stores' lower edge, not at the north edge. Between the pairs only a strip of about 6 um lies
  east of its pin channel, and with the buffer at the north edge all its 512 data wires left the
  channel at its south end, where global routing found six places over capacity (r45). Lowered,
  the channel opens to the north as well, where the fetch unit takes the R data from the pins
  above, and to the south towards reconstruction.
* The lanes are the densest logic. Between the pairs there is less width than in release 1.4,
  so the lanes spread over the whole band between the slot registers and the stores, and the
  density cap of 80% covers that band and the centre column. The four stores' read data meet in
  the line-store select in the centre just below the stores, where global routing found M2 one
  track short in two places at 80% (r45), so the centre column below the fetch buffer, down to
  the slot registers, takes a cap of 70%.
* The north pins spread over the whole north edge on M5 in release 1.0's order, so they lie
  over the store pairs as well. The AR pins fall over the west pair and the stream pins over
  the east pair. The AR and stream port registers sit below the pairs and in the columns beside
  the inner stores, and their wires run on M5 over the stores, about 90 um at most, which costs
  about 15 ps of RC within the port budgets. The stream master's FIFO sits below the east pair.
* Every pin moves by the new step (0.876 um in place of 0.776 um on the north edge), so the
  abutting interface is placed to release 1.5's positions, which the hand-off's LEF and pin
  file give. The west pins keep release 1.0's order on M4 below the outer west store.

Grid and bumps
--------------

Supply enters from bumps on a 50 um pitch over the new outline, VDD and VSS alternating, on
M9, with the grade's upper straps (1 um spacing, four groups a bump pitch) and its grid below
M8. The bump rule of the flow counts whole 50 um cells centred on the die, which is the fewest
bumps that the SoC's grid can put over the block wherever it is placed. It gives 4 x 3 bumps on
the die of 245.430 x 175.500 um, as on release 1.0's die, with bare strips of about 23 um at the
west and east edges. We keep that rule, so the drop is judged at the worst alignment.

The specification's macro figures for the 13 macros are 8 x 3.41 + 4 x 6.82 + 5.68 = 60.24 mW,
13.64 mW above release 1.4's 46.60. With release 1.4's 65.20 mW of cells and SRAM Liberty power
and a little for the new stores and the wider logic, we expect about 127 mW at the workload,
3.08 W/mm\ :sup:`2` over the core of 0.0413 mm\ :sup:`2` against 3.46 on release 1.4's core.
The current per bump rises by about 14% and the corners lie further from the nearest bump, so
starting from release 1.4's 1.76% we expect 2.0% to 2.4%. The drop is analysed on the first
placement, before routing, with the flow's estimate (typical corner, an activity of 0.2 on every
net, each macro at its figure from the limits), which we ran on release 1.4's placement too. On
the level's final floorplan it reads 1.26% on VDD and 1.32% on VSS, with 60.2 mW of macros,
against 1.16% and 1.31% on release 1.4 with 46.6 mW, whose sign-off read 1.76%. Scaled by the
worse rail, the level should read about 1.8% at sign-off, inside 2.4%. Should it not, the grid
below M8 is the lever, since the outline is fixed.

Power
-----

Release 1.4's measures stay: the gates of the line stores, the fetch buffer, the fetch unit's
burst state and write word, the lanes' kernel copies and the engine's shadow registers. Every
store has its own gate. On frames of up to 32 tiles the stores are accessed exactly as in
release 1.4, spread over four macros in place of two, so their clock power does not change and
only the two new macros' leakage (about 0.26 mW at the typical corner from the views) is added.

A 4,096-pixel-wide workload streams the same tile rate, one tile per 512 cycles, with the same
accesses per tile. Its power is therefore that of the level's sign-off workload, which the
integration notes give from the sign-off run, and which stands as an estimate for 64-tile frames
until a run of such a frame gives the figure.

Start across a short engine reset
---------------------------------

The interface specification drops a start that is pending when an engine reset is seen
(section Resets). ``pending`` clears on ``hclk`` at the edge at which the synchronized
``engine_reset_flag`` is first 1, and that clear must cross back to ``clk``. A reset shorter
than this round trip can end before the synchronized ``start_req`` rises, and the engine's
edge detector then sees a rise after the reset, captures and validates it, and runs the frame.
A START judged just before ``rst_n`` falls behaves the same when the pulse is shorter than one
``clk`` cycle.

The engine therefore captures no start while ``engine_reset_flag`` is 1. The flag rises with
``rst``, stays up for 8 ``clk`` cycles after it and then until the synchronized
``engine_reset_ack`` is 1. ``hclk`` raises ``engine_reset_ack`` at the same edge at which it
clears ``pending``, and both cross through two flops, so the synchronized request has fallen
by the cycle in which the flag falls. A request that rises while the flag is up therefore
belongs to a start that the reset drops, and a START written once ENGINE_RESET reads 0 rises
after the flag has fallen and is taken. A capture already under validation is cleared by
``rst``, and the edge register loads the high request during the reset, so no rise is left
over. The change is ``eco/start_reset_rtl.patch``, one more term of the capture condition,
which make applies after the other patches, with the bench test of ``eco/start_reset_tests.patch``.

The same RTL carries the fix to the 1.25 GHz grade as the level ``monviso_1g25_lp_eco1``, a
metal-only change on release 1.4's routed database with release 1.4's limits, as release 1.3
was made on release 1.2's:

* The cone comparison finds 175 registers of the engine whose function changes, all behind the
  capture term (shadow registers, their clock gate's enable, the validation state). Six single
  gate inputs fix them all, each taking its old value ANDed with the flag's inverse, all on the
  two gates that build the capture term. The cone comparison proves the chosen fix for the 179
  registers behind its gate.
* The input nearest to a free spare NOR2, the busy flag's input of the AND2, has wires on M5,
  and the stage routes a touched net again as a whole on M2 to M4, which would change M5 and
  V4. The patch script therefore takes no fix whose nets have wires above M4. It takes the
  synchronized request's input of the AND4, so the fix is ``D = start_req_sync AND NOT
  engine_reset_flag``, one NOR2 of the request's QN and the flag (``spare_38_gate1``, 5.8 um
  from the centre of the nets that it joins).
* Five nets are routed again, on M2 to M4, and V1 to M4 change (six masks), with every cell,
  its place and the fill as released and V4 upwards unchanged. The mask list of the hand-off
  gives the shapes.
* The new path runs from the flag register through the NOR2 into the capture term, inside one
  ``clk`` cycle like the path that it joins. ``make 1g25_lp_eco1-patch-paths`` reports the
  worst setup and hold through the NOR2 and the rerouted nets.

The bench test ``start_reset_short`` runs inside ``reset_engine``, since the bench has its twelve
runs. It writes START so that the edge that judges it falls from 2.5 ns before to 2.5 ns after
the falling edge of ``rst_n``, in 0.3 ns steps, with ``rst_n`` low for 0.15 ns to three ``clk``
cycles, at both phases of ``hclk`` against ``clk``, and checks for no AR request, no beat, no
DONE and no BUSY once ENGINE_RESET has read 1, and for a next START that runs its frame. The port
compare against release 1.4 holds every other run to release 1.4's ports.

Review
------

The design review gives the rows of this section as W1 onwards.
