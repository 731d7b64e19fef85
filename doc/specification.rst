IGNIMBRITE-PJE specification
============================

IGNIMBRITE-PJE is the progressive JPEG preview encoder of the printer SoC. It stores one 160x120
image of quantized DCT coefficients, 4:2:0, and codes it as the entropy-coded segments of a
progressive JPEG stream, one scan at a time, under a script that firmware loads. Firmware writes the
JPEG headers and builds the Huffman tables from histograms that the block produces. The block is
implemented flat on IHP SG13G2 at 103 MHz, with ten SRAM macros and about 31,000 standard cells.

What you see at the ports and registers is specified in the interface document. This document
gives the architecture, the memories, the clocking, the floorplan and the main sizes and margins,
with their derivations.

Names
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - level (flat, the only one)
     - ``pje``, configured in ``signoff/pje.toml`` (103 MHz) and ``signoff/pje_120.toml`` (120 MHz)
   * - top module
     - ``pje_top``
   * - core clock, 103 MHz (9.708 ns) or 120 MHz (8.333 ns)
     - ``clk``
   * - AHB clock, 80 MHz, asynchronous to ``clk``
     - ``hclk``
   * - resets, active low
     - ``rst_n`` (core), ``hresetn`` (AHB)
   * - modes
     - ``func``, ``shift`` (scan shift, both clocks at 25 MHz)
   * - sizing parameter
     - ``COEFS_PER_CYCLE`` in ``rtl/pje_pkg.sv``, 32

Data flow
---------

The DCT stage sends 480 blocks in MCU order, 16 beats of four coefficients each. Beat j of block b
is written to bank j/2 at word 2b + (j mod 2), so each beat writes one bank word and the load runs at
one beat per cycle. Bank k then holds zigzag positions 8k to 8k+7 of every block in two words. A read
of word 2b+h across all banks returns positions 8k+4h to 8k+4h+3 for every k, which is 32
coefficients.

During a pass the sequencer reads each block of the scan in the scan's order. A DC scan reads half 0
of bank 0 only. An AC scan reads half 0 and then half 1 of every bank that holds a position of the
band. The block buffer assembles the two halves, applies the point transform and registers the whole
block with its flags. The classifier then examines 32 positions a cycle and emits at most one symbol
a cycle. The EOB and correction unit holds the EOB run and the correction bits and decides each flush
in one cycle. Symbols go to the histogram in a counting pass, and to the code-table lookup and the
bit packer in an encode pass.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Domain
     - Function
   * - ``pje_axis_in``
     - ``clk``
     - input handshake, saturation, beat and block count, bank write select
   * - ``pje_bank`` (x8)
     - ``clk``
     - one coefficient bank with its SRAM and the read register at the SRAM pins
   * - ``pje_scan_seq``
     - ``clk``
     - script, commands, pass control, block order, bank address and read enables
   * - ``pje_block_buf``
     - ``clk``
     - transport register, block assembly, point transform, flags and prefix counts
   * - ``pje_classify``
     - ``clk``
     - DC differences, run/size symbols and ZRLs, refinement symbols, 32 positions a cycle
   * - ``pje_eob_corr``
     - ``clk``
     - EOB run count, 1,000-bit correction buffer, flush decision
   * - ``pje_hist``
     - ``clk``
     - histogram read-modify-write with bypass, clear by valid bits, readback
   * - ``pje_huff_lookup``
     - ``clk``
     - DC tables in flops, AC tables in SRAM, code and appended bits
   * - ``pje_packer``
     - ``clk``
     - bit packer, 0xFF stuffing, padding, output stream
   * - ``pje_regs``
     - ``clk``
     - registers, commands, table and histogram access, busy-cycle counter, scan byte count
   * - ``pje_ahb_slave``
     - ``hclk``
     - AHB-Lite protocol, wait states, error responses
   * - ``pje_cdc_fifo``
     - both
     - posted writes, asynchronous FIFO of 4 entries with Gray pointers
   * - ``pje_cdc_handshake``
     - both
     - four-phase request and acknowledge with held data, for reads
   * - ``pje_sram_*``, ``pje_clock_gate``, ``pje_sync``, ``pje_reset_sync``
     -
     - wrappers of kit cells and synchronizers

Pipeline
--------

Edge 0 is the rising edge of ``clk`` at which a pass starts. The first block's address is computed
while the sequencer waits, so it is on the SRAM pins from edge 0.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - What is registered
   * - 1
     - bank access
     - the SRAM samples half 0
   * - 2
     - bank read register at the SRAM pins
     - half 0, while the SRAM samples half 1
   * - 3, 4
     - transport to the block buffer, one full cycle over the band, with the point transform
     - half 0, then half 1, transformed
   * - 5
     - flags and prefix counts of the whole block
     - the block for the classifier
   * - 6
     - classify, positions 0 to 31
     - symbol, appended bits, correction count
   * - 7
     - code-table or histogram address on the SRAM pins
     - the SRAM samples
   * - 8
     - code or count register at the SRAM pins
     - code and length

The first-symbol latency follows from the table. A symbol at positions 0 to 31 of the first block
leaves the code-table read at edge 8, and one at positions 32 to 63 at edge 9. In general, for a
block whose address is on the bank pins from edge a, its first symbol leaves at

   a + 8 + w + e

where w is 1 when the symbol lies in positions 32 to 63 and e is 1 when an EOB run symbol goes
first. The requirement of 10 cycles holds for the first block of a scan because a is 0 and e is 0.
At 16 coefficients a cycle the block would be complete only at edge 6 and the second to fourth
windows would give edges 11 to 13, so ``COEFS_PER_CYCLE`` stays at 32.

Cycle budget
~~~~~~~~~~~~

Blocks stream back to back, so a block costs the larger of its read cycles and its symbol cycles.
Libjpeg's ten-scan progression reads 480, 300, 80, 80, 300, 300, 480, 80, 80 and 300 blocks per
pass. DC scans take one read cycle a block and AC scans two, so a pass takes 960 DC blocks at one
cycle and 1,520 AC blocks at two, 4,000 read cycles, and both passes take 8,000. About 32,000 of the 40,000 cycles remain for symbols, flushes
of correction bits (32 bits a cycle, at most 33 cycles for a full buffer of up to 1,030 bits) and
the start and drain of each pass. The workload run of the testbench measures the total.

Pass length
~~~~~~~~~~~

Nothing stalls a counting pass, so its length in ``clk`` cycles is fixed by the image and the script
entry. Reads run at one half a cycle from edge 0, and the halves enter a queue of three in the block
buffer from edge 3. Reads stop while the queue holds three halves. A half that finds the queue full
holds the read pipeline behind it (bank address, read register and transport) until a half leaves
the queue. A block enters the block register when its halves are queued, the first of them for at
least one edge, and the classifier finishes the block before it in the same cycle or has none. The
classifier spends its cycles on a block as follows.

.. list-table::
   :header-rows: 1

   * - Work
     - Cycles
   * - a block of a DC scan
     - 1
   * - a symbol of an AC scan (run and size, ZRL, or the EOBn that goes ahead of the block's first
       symbol)
     - 1 each
   * - a cycle that finds no symbol in the window and leaves it
     - 1
   * - in a refinement scan, the least a block takes
     - 2
   * - an EOB run sent early (32,767 blocks, or more than 937 correction bits)
     - 1, as the first cycle of the next block, counted toward the least that the block takes
   * - the EOB run at the end of the pass, if one is pending, then the end marker
     - 1 each

Window 1 is examined only when it holds a newly nonzero coefficient of the band. Window 0 is
examined for at least one cycle, also when the band lies in window 1. After a symbol the classifier
stays in its window for another cycle after a ZRL, while a newly nonzero coefficient is left there,
and in a refinement scan while a later position of the window has history or is newly nonzero, a
newly nonzero coefficient follows it in the block, and at least 17 positions of the window, from the
symbol's own position on, have no history (zeros and newly nonzero coefficients alike). Such a cycle
that finds no ZRL due costs 1 as above. The last count is written 3 edges after the end marker, and
that edge ends the pass. An image of zeros therefore takes 489 cycles in a DC scan of all three
components, 609 in a Y AC first scan and 610 in a Y AC refinement scan. The reference model computes
the length cycle by cycle, and the testbench requires ``BUSY_CYCLES`` to grow by exactly that over
every counting pass.

An encode pass adds the correction-bit tokens of refinement scans and the packer's output, and
without back-pressure its length is fixed too, but its rule is not given here. The testbench
bounds it by the edge of the last beat.

Scan byte count
~~~~~~~~~~~~~~~

Release 1.2 adds ``SCAN_BYTES`` (interface document, Registers) to ``pje_regs`` by a functional ECO
on the routed database of release 1.1. A beat register takes the number of set bits of
``m_axis_tkeep`` at every accepted beat and 0 otherwise, and the count adds it one edge later. The
count clears in the cycle after edge 0 of an encode pass, which is before any beat of the pass, and
only the core reset clears it otherwise. Its 20 flops sit behind one clock gate that opens on a
nonzero beat and on the clear, and the 4 flops of the beat register run free. The new read word
takes the code after the last one of the read select, so that no other register's coding changes.

The count needs 17 bits, and has 20. An AC first scan of Y is the longest scan: 300 blocks, each at
most 63 symbols of a 16-bit code and 10 appended bits (AC coefficients lie within -1023 to 1023),
and one EOBn of at most 30 bits, give 500,400 bits or 62,550 bytes. With the padding byte, and a
stuffed zero after every byte in the worst case, that is 125,102 bytes, below 2^17. A refinement scan
spends at most 17 bits on a position and a DC scan of three components 27 bits on each of 480
blocks, so neither comes close. The count therefore never wraps.

Output stall flag
~~~~~~~~~~~~~~~~~

Release 1.5 adds ``STATUS.OUT_STALL`` (bit 23, interface document, Registers) to ``pje_regs`` as a
metal-only change on release 1.4's layout (change plan document). It is a sticky bit in ``clk``, set at
every edge at which ``m_axis_tvalid`` is high and ``m_axis_tready`` low, cleared by a write of 1 to bit 23
of ``STATUS``, and cleared by the core reset. An event wins over a clear in the same cycle, as for the
other sticky bits. It reaches ``hclk`` through the read handshake's response register with the rest of
``STATUS``. In the layout the bit is a spare scan flop behind a spare clock gate that opens on a stall or a
clear, and its read term meets the old bit 23 of the read data ahead of the response register.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Use
     - Slow access, derated 5%
   * - ``u_bank0`` .. ``u_bank7``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 784.48 x 336.46
     - 480 blocks x 2 words of 4 coefficients
     - 7.89 ns
   * - ``u_code_ram``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - two AC tables of 256 entries
     - 6.88 ns
   * - ``u_hist_ram``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - 419.95 x 136.97
     - 256 counts, port A reads, port B writes
     - 5.51 ns

The macros take 2.249 mm2. Their signal pins sit on one long edge on Metal2, and their obstructions
cover Metal1 to Metal4.

A single-port SRAM that is enabled (``A_MEN`` high) either reads or writes, so ``A_REN`` is the
inverse of ``A_WEN``, and both are low while it is idle. During an image load each accepted beat
enables the one bank that it is written to, with ``A_WEN`` high and ``A_REN`` low, and leaves the
other seven idle. A bank being loaded is never read. During a pass the banks of the band read at
every read advance, and no bank writes. The code-table SRAM follows the same rule for table writes
and reads.

The bank read sets the period. At 103 MHz the period of 9.708 ns less 0.292 ns of uncertainty, 7.89 ns
of access and 0.3 ns of scan-flop setup leaves 1.23 ns for the wire from ``A_DOUT`` and the clock skew
between the SRAM's ``A_CLK`` and its read register. The read register is therefore placed beside each
bank's pins. At 120 MHz the same sum leaves -0.107 ns, so every SRAM is clocked ahead of its read
registers (Speed grades).

Clocks, resets and modes
------------------------

``clk`` clocks everything except the AHB protocol logic. Writes are posted through an asynchronous
FIFO and performed by ``pje_regs`` in the ``clk`` domain. A read waits until the FIFO is empty, then
crosses through a four-phase handshake.

``rst_n`` clears the core asynchronously and is released through ``pje_reset_sync`` in ``clk``. The AHB
side samples both resets in ``hclk``: ``hresetn`` through two stages, and ``rst_n`` through two stages
for its assertion and three for its release. The sampled resets clear the registers of the ``hclk``
side at ``hclk`` edges, and the sampled ``rst_n`` frames the window in which the AHB side answers
ERROR.

.. list-table::
   :header-rows: 1

   * - Registers
     - Cleared by
   * - core, including the ``clk`` side of both crossings
     - ``rst_n``, asynchronously
   * - AHB slave: state machine and read data
     - ``hresetn`` as sampled in ``hclk``
   * - write queue: ``hclk`` side pointers; read handshake: request
     - ``rst_n`` as sampled in ``hclk``
   * - write queue: writes not yet committed
     - ``hresetn`` as sampled in ``hclk``
   * - AHB slave: capture registers; ``hclk`` synchronizers of both crossings
     - no reset in functional mode

In functional mode a reset of one domain therefore never reaches a register of the other domain, the
write queue's push, the read request or an AHB output between ``hclk`` edges, where it could split a
push or a response between registers that sample it at one edge. The ``hclk`` synchronizers follow the
pointer and the acknowledge that the ``clk`` side clears, and the write side stays in reset for longer
than their two stages take. ``hresetn`` alone leaves the request side alone, so a read whose request
has reached the core completes there and the next read waits until its acknowledge has fallen.

The write queue commits a write to its ``clk`` side two ``hclk`` edges after the push, when the sampled
``hresetn`` shows the pin as it was at the push. A commit with the pin high passes the write on, and at
an edge with the sampled reset low the queue drops every write not yet committed. A write whose data
phase ends at or after the first edge with ``hresetn`` low therefore never reaches the core, which it
would with the data of a master in reset if the queue passed it on at once. The interface document
gives every outcome.

Inside the core, ``rst_n`` reaches registers that it does not clear (data registers and the SRAM
inputs) through logic as it asserts. None of them holds state across the reset: the image is marked
as not loaded, and the AC tables and coefficient banks are undefined after it, as the interface
document states. The one such register that the ``hclk`` side samples, the read handshake's response
data, loads only while the handshake is busy and the register file answers. In the handshake's
acknowledge state, the only one in which ``hclk`` takes the data, the register file is idle and its
done term is 0 before and after the reset, so the reset cannot open the load.

The minimum reset length is 4 ``hclk`` cycles (50 ns). The AHB side acts on a reset at the third
``hclk`` edge at which it is low, or one edge later when the first stage resolves late, so at most
50 ns after the pin falls, and it needs the pin low at two edges after the first. The core side leaves
reset 2 ``clk`` edges after the pin rises, so the write queue's ``hclk`` side, cleared from E, is in
reset before the core side runs again. 50 ns is 5.2 ``clk`` cycles at 103 MHz and 6 at 120 MHz.

In functional mode both clocks must run during a reset, as the interface document requires, because
the AHB side samples the resets at ``hclk`` edges. In test mode (``scan_mode`` high) the synchronizers
pass both reset pins straight through, and the ``hclk`` registers in the table above that a reset
clears, and the ``hclk`` synchronizers, are also cleared asynchronously from the pins. A reset of
50 ns with both clocks stopped then clears them and releases them without a clock edge, so the write
queue is empty at the first capture edge and no write held before the reset is performed. The capture
registers keep a transfer whose address phase ended before the clocks stopped.

In ``shift`` mode ``scan_en`` and ``scan_mode`` are 1 and both clocks run at 40 ns. Chains never mix
domains, so no lockup latch is needed. ``scan_mode`` bypasses the reset synchronizers, through a multiplexer
and a gate of the library that the synchronizer instantiates, so that the bypass stays apart from the
logic behind it and timing with ``scan_mode`` low leaves it out. Clock gates
take ``scan_en`` on their test enable. Chains are stitched by location after the first global
placement, at most 600 flops each.

Speed grades
------------

The block is signed off at two grades of ``clk`` on one layout. Both keep ``hclk`` at 80 MHz, shift
mode at 25 MHz and every port budget at its absolute figure. The layout is closed at 120 MHz, and
``PJE_GRADE`` in the functional constraints names the grade that a tool times.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk`` period
     - Setup uncertainty
     - Sign-off configuration
   * - 103 MHz
     - 9.708 ns
     - 0.292 ns
     - ``signoff/pje.toml``
   * - 120 MHz
     - 8.333 ns
     - 0.25 ns
     - ``signoff/pje_120.toml``

The scan ports keep 40% of the period outside the block in functional mode, but never less than the
3.4 ns of the other core ports, which is the larger figure at 120 MHz (3.33 ns).

Paths at 8.333 ns
~~~~~~~~~~~~~~~~~

Release 1.6's routed layout was timed at 8.333 ns in two ways: with the sign-off's views and extraction
(run r16-120), and with the flow's own, the kit's cell views and the finishing stage's parasitics. The
table counts the setup endpoints within 0.3 ns of zero at the slow corner, by class.

.. list-table::
   :header-rows: 1

   * - Class
     - Sign-off's inputs: near, failing, worst
     - Flow's inputs: near, failing, worst
   * - Bank read (``A_DOUT`` to the read registers)
     - 352, 0, +0.000 ns
     - 352, 3, -0.038 ns
   * - Read bus onward from the read registers
     - 0
     - 0
   * - Flush decision and run count (``u_eob_corr``, ``u_classify.run_base``)
     - 25, 1, -0.016 ns
     - 36, 31, -0.430 ns
   * - Clock-gate enables
     - 5, 2, -0.191 ns
     - 11, 6, -0.609 ns
   * - Port paths
     - 0
     - 0
   * - Other paths (mostly the classifier's token)
     - 14, 0, +0.075 ns
     - 59, 18, -0.357 ns

The flow's view reads these paths about 0.4 ns slower than the sign-off's, and the flow must meet
its own view as well. The flow at 8.333 ns with nothing else changed (trial t1 of the release 1.7
record) met neither: after the clock tree, the bank reads were at -0.16 ns and the enable of the block
register's gate at -0.74 ns, and global routing stopped at -1.79 ns against its goal.

Budgets and fixes
~~~~~~~~~~~~~~~~~

Bank read
  8.333 ns less 0.25 ns of uncertainty, 7.89 ns of derated access and 0.3 ns of setup leaves -0.107 ns
  with the SRAM and its registers clocked together. The tree stage clocks each SRAM 0.40 ns ahead of
  the mean of its read registers, which leaves about +0.29 ns before the derate of the clock branches
  below their common point (about 0.15 ns on 1.3 ns of branch) and the wire from ``A_DOUT``. The 7.89 ns
  is the access at the largest load and input slew of the SRAM's table. At the read register's 5 fF and
  a clock slew of 0.05 ns the derated access is 7.67 ns, which gives back another 0.22 ns. Placement
  times each SRAM clock pin with the planned lead.

Lead bounds
  The address, write data and enables into the SRAMs had at least 5.77 ns of setup slack at 9.708 ns on
  release 1.6. The worst of them is the read enable from ``u_block_buf.read_advance``, 3.46 ns at 8.333 ns
  with a lead of 0.45 ns on trial t2, so about 3.2 ns at a lead of 0.70 ns, the limit. Hold into an early
  SRAM at the fast corner gains the lead, and the SRAM's own hold time sets that margin. Hold at the read
  registers is the fast access of 2.67 ns less the lead, far above the flops' hold time. The least lead,
  0.30 ns, still leaves the bank read about +0.28 ns by the sums above. The tree stage fails an SRAM
  whose lead ends the stage outside 0.30 to 0.70 ns.

Building the lead
  After the tree is built, each SRAM keeps a buffer of its own on its clock pin, and the tree stage
  moves that buffer's input up the tree, one branch point at a time, until the SRAM leads by the
  planned 0.40 ns. A net already at the fanout limit of 8 is passed over for the branch point above it,
  and a move that would pass 0.70 ns is taken back. The stage reports each SRAM's lead after the move
  and again at its end.

Clock-gate enables
  A gate sits ahead of its registers by the depth of its subtree: 0.35 ns for 8 registers, about 0.65
  ns for 32 to 75, 1.10 ns for the 419 of the skid or holding slot and 1.32 ns for the 847 of the block
  register (trial t1, after the tree). The enables of the block register, skid and holding slots come
  from the classifier's decision in the same cycle, through about 40 cells from the block register,
  so that path loses the whole lead: 8.333 ns less 0.25 ns, 0.31 ns of gate setup, 0.55 ns of
  clock-to-output and 1.32 ns of lead leaves about 5.9 ns of logic, against about 6.5 ns placed. The
  fix is in the RTL: the block register takes one gate a group of four positions (16 gates of about 53
  registers) and each of the skid and holding slots one a group of four lanes (8 gates of 52), which
  gives back about 0.65 ns and 0.45 ns. The enables stay as they are, so no cycle changes.

Flush decision and classifier window
  These are logic depth. Release 1.6's netlist was mapped against 9.708 ns, so synthesis at 8.333 ns
  comes first, and the RTL changes only if a trial still misses there. The flush decision stays one
  cycle, with the buffer's fill pointer.

Port paths
  The budgets are absolute, so the block keeps 4.93 ns inside for ``s_axis`` and 4.43 ns for
  ``m_axis`` at 8.333 ns. None was within 0.3 ns of zero on release 1.6's layout at 8.333 ns.

Other cases
  The crossings between ``clk`` and ``hclk`` are bounded to one ``clk`` period, 8.333 ns at 120 MHz,
  which is still shorter than the ``hclk`` period, so two successive Gray codes never reach a
  synchronizer together. The minimum reset of 4 ``hclk`` cycles (50 ns) is 6 ``clk`` cycles at 120 MHz
  and covers the two-stage release in each domain. In shift mode the SRAMs are outside the chains, so
  the lead only adds hold margin at their inputs. Splitting the gates adds no register stage, so the
  first symbol still comes within 10 cycles of the scan start.

Floorplan
---------

The die is 4:1, long east-west, between the DCT stage to the north and the bus matrix to the south.
The banks form two rows of four along the long edges. The north row is placed R0 and the south row
MX, so every bank's pins face a central band where all logic sits. Banks 0 and 1 take the north
places next to the centre and banks 2 and 3 the south ones. The histogram SRAM sits in the middle of
the north row and the code-table SRAM in the middle of the south row, both facing the band.

A channel of about 40 um beside the histogram SRAM carries the coefficient input from the north
pins. It carries 69 signals, and 40 um gives 83 tracks on each of Metal2 and Metal4 at the 0.48 um
pitch. Two channels of about 40 um beside the code-table SRAM carry the 189 bitstream, AHB, clock and
test signals to the south pins. A gap of about 30 um separates the outer and inner bank of each row,
which holds 62 tracks on each of Metal2 and Metal4, so that bits of an outer bank can climb to
Metal5, cross the inner bank and come down in the channel by the middle SRAM. Over a bank 336 um
high Metal5 has 800 tracks at 0.42 um, and the macro grid takes about 15% of them.

Starting utilization is the synthesized standard-cell area, scan flops included, over the core
area less the macro footprints. At 46% and 0.55 mm2 of cells the core is 2.249 + 1.196 = 3.45 mm2,
about 3.71 mm by 0.93 mm. The south row with its two channels and two gaps needs
4 x 784.48 + 416.64 + 80 + 60 = 3,695 um, so the rows fit at 46% only above about 0.53 mm2 of
cells. The flow computes the outline from the measured area. Below that bound the core is the
smallest 4:1 outline that holds the rows, and the utilization below 46% is listed as a miss. At 0.65
mm2 of cells the die is 3,868.56 um by 967.68 um and the band 280 um high, at 45.9% starting
utilization (run route-3).

Power grid
----------

Metal1 rails run under every row. TopMetal1 straps, vertical, are the block's supply pins, and the
chip reaches them from TopMetal2. Via stacks join them to the rails. Metal5 straps, horizontal,
cross each SRAM's Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins in a macro grid. ``VDDARRAY!``
joins ``VDD``. The band has no Metal5 straps of its own, because the grid builder stops on rails
that lie between two parallel Metal5 straps, so the TopMetal1 straps feed the band's rails through
the via stacks alone. The static drop limit is 3% on each rail at the workload's power, and the
measured drop is 0.05% with the supplies ideal at the TopMetal1 pins (run route-3).

Size
----

The estimate for 32 coefficients a cycle was about 4,500 flip-flops (2,500 in the read path, 1,000
correction bits, 500 in the DC tables, the rest in control and packing) and 26,500 other cells. The
first synthesis of the complete design counted 47,140 cells, because the block buffer transformed all
64 positions in one stage; with the transform moved to each half, synthesis counts 33,130 cells with
6,460 flip-flops (run route-3), 7% over the estimate. ``COEFS_PER_CYCLE`` stays at 32, the only
width that meets the first-symbol limit, so the planned size is taken as 33,000 cells. In a synthesis of the
units alone, before the timing fix, the block buffer and the classifier made about 16,300 of them.

An EOB run ends at the end of its scan, and the largest scan of one component has 300 blocks, so at
this image size a run never reaches the limit of 32,767. The count and its limit are built as
required, and a testbench of ``pje_eob_corr`` alone reaches the limit.
