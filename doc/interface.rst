IGNIMBRITE-PJE interface
========================

IGNIMBRITE-PJE stores one 160x120 image of quantized DCT coefficients, 4:2:0, and codes it as the
entropy-coded segments of a progressive JPEG stream, one scan at a time, under a script that your
firmware loads. This document gives what you see at the ports and registers, and the outcome
wherever two requests meet on one address or resource.

Clocks and resets
-----------------

``clk`` (103 MHz) clocks everything except the AHB protocol logic, which runs on ``hclk`` (80 MHz).
The two clocks are asynchronous. ``rst_n`` resets the core, ``hresetn`` the AHB protocol logic.
Both are active low and may be asserted at any time. ``rst_n`` clears the core at once and is
released through a synchronizer in ``clk``. The AHB side takes both resets at ``hclk`` edges. Each
reset must stay asserted for at least 4 ``hclk`` cycles (50 ns) while both clocks run.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``, ``rst_n``
     - in
     -
     - core clock and reset
   * - ``hclk``, ``hresetn``
     - in
     -
     - AHB clock and reset
   * - ``s_axis_tdata[63:0]``
     - in
     - ``clk``
     - four coefficients, lane i in bits 16i+15 to 16i
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - ``clk``
     - input handshake
   * - ``s_axis_tlast``
     - in
     - ``clk``
     - last beat of the image
   * - ``m_axis_tdata[63:0]``
     - out
     - ``clk``
     - eight bytes of the stream, the first in bits 7 to 0
   * - ``m_axis_tkeep[7:0]``
     - out
     - ``clk``
     - valid bytes, all ones except in the last beat of a scan
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - ``clk``
     - output handshake
   * - ``m_axis_tlast``
     - out
     - ``clk``
     - last beat of a scan's encode pass
   * - ``ahb_hsel`` ... ``ahb_hrdata``
     - 
     - ``hclk``
     - AHB-Lite slave, 4 KB, 32-bit data
   * - ``scan_en``, ``scan_mode``
     - in
     -
     - 0 in functional mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     -
     - scan chains, used in shift mode only

Coefficient input
-----------------

The DCT stage sends the image as 480 blocks in MCU order. An MCU holds the blocks Y0, Y1, Y2, Y3,
Cb and Cr, and the 80 MCUs run ten to a row over eight rows. The last MCU row includes a row of
padding Y blocks. Each block is 16 beats of four coefficients in zigzag order, so beat j carries
zigzag positions 4j to 4j+3. A beat is accepted at a rising edge of ``clk`` with ``s_axis_tvalid``
and ``s_axis_tready`` both high.

Coefficients are those of 8-bit samples. A DC coefficient (zigzag position 0) outside -1024 to 1023,
or an AC coefficient outside -1023 to 1023, is stored saturated to that range and sets
``STATUS.SATURATED``.

``s_axis_tready`` is high while the input is armed. The input is armed when the core leaves reset
and after a ``LOAD`` command. The image is complete, and the input disarmed, at the beat that carries
``s_axis_tlast`` or at the 7,680th beat, whichever comes first. ``STATUS.LOADED`` is then set. If the
two do not coincide, ``STATUS.LENGTH_ERR`` is set too. After an early ``s_axis_tlast`` the blocks not
sent keep their old contents, and after a missing one the next beats wait until the next ``LOAD``.

A ``LOAD`` during an image load restarts the load at the first beat. A beat accepted in the same
cycle is written at its old place and counts for nothing.

``LOAD`` is accepted only while no pass is active, so a stored image can never be replaced between
the two passes of a scan unless your firmware asks for it. ``LOAD`` clears ``STATUS.LOADED`` and
ends the script.

Scans and passes
----------------

A scan is one script entry. Each scan makes a counting pass and then an encode pass. The counting
pass sends every Huffman symbol of the scan to the histogram and outputs nothing. Your firmware then
reads the histogram, builds the code tables, loads them and continues. The encode pass reads the same
blocks again and sends the coded data of the scan on the output stream.

Coding follows ITU-T T.81, Annex G, exactly as the progressive Huffman encoder of the Independent
JPEG Group's library does it. In particular:

* DC predictors are reset to 0 at the start of every pass.
* The point transform of a DC coefficient is an arithmetic shift right by Al. The point transform of
  an AC coefficient shifts its magnitude and keeps its sign.
* In an AC first scan, zero runs longer than 15 are coded as ZRL symbols only ahead of a nonzero
  coefficient. Trailing zeros end the block and add one to the EOB run.
* An EOB run is sent as the symbol EOBn (n << 4) with n appended bits, ahead of the next symbol of
  the scan, when the run reaches 32,767, or at the end of the scan.
* In an AC refinement scan, the correction bits of coefficients that were already nonzero are held
  in a buffer of 1,000 bits. The bits that belong to the EOB run follow its EOBn symbol, and the bits
  of the current block follow the next ZRL or the next newly nonzero coefficient's symbol and sign
  bit. The decision to send an EOB run early is taken once per block, after its last position: the
  run is sent when it reaches 32,767 blocks or when the buffer holds more than 937 bits, so the next
  block's 63 bits always fit.
* A scan ends with its last EOB run, its buffered correction bits, and padding with 1 bits to a byte
  boundary. Every 0xFF byte is followed by a 0x00 byte.

Restart intervals and arithmetic coding are not supported.

Script entries
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - ``COMPS``
     - components in the scan, bit 0 Y, bit 1 Cb, bit 2 Cr
   * - 9:4
     - ``SS``
     - first zigzag position of the band
   * - 15:10
     - ``SE``
     - last zigzag position of the band
   * - 19:16
     - ``AH``
     - successive approximation, high bit (0 in a first scan)
   * - 23:20
     - ``AL``
     - successive approximation, low bit (the point transform)

A DC scan has ``SS`` and ``SE`` both 0 and any nonzero ``COMPS``. An AC scan has
1 <= ``SS`` <= ``SE`` <= 63 and exactly one bit of ``COMPS``. A scan with ``AH`` nonzero is a
refinement scan. Y uses DC table 0 and AC table 0. Cb and Cr use DC table 1 and AC table 1.

Block order
~~~~~~~~~~~

A scan of several components (only DC scans can have several) runs in MCU order over its
components, and includes the padding Y blocks, 480 blocks for all three. A scan of one component
runs in that component's raster order: Y 20 x 15 = 300 blocks without the padding row, Cb and Cr
10 x 8 = 80 blocks each.

Histogram
~~~~~~~~~

The histogram has 256 bins of 16-bit counts. Every bin reads 0 from the start of a counting pass,
and a count stops at 65,535. In a DC scan, a symbol of size s coded with DC table t counts in bin
16t + s, so table 0 uses bins 0 to 11 and table 1 bins 16 to 27. In an AC scan, first or refinement,
the symbol itself is the bin. A DC refinement scan has no symbols. The counts stay until the next
counting pass starts.

Code tables
~~~~~~~~~~~

Each table entry is one word: the code in bits 15:0, right-aligned, and its length (1 to 16) in bits
20:16. Bits of 15:0 above the code's length are ignored. Lengths 17 to 31 must not be written.
Length 0 means that the symbol has no code. A symbol with no code met in an encode pass is
sent as its appended bits alone and sets ``STATUS.CODE_ERR``. DC tables hold 12 entries each, and AC
tables 256.

Bitstream output
----------------

The encode pass of each scan sends that scan's bytes, stuffed and padded, in beats of eight bytes.
The first byte of the scan is byte 0 of the first beat. The last beat of the scan has
``m_axis_tlast`` high and ``m_axis_tkeep`` marks its valid bytes, which are always the low bytes.
A scan that produces no byte sends one beat with ``m_axis_tkeep`` 0 and ``m_axis_tlast`` high.
Once ``m_axis_tvalid`` is high it stays high with the same data until the beat is accepted.

Registers
---------

Every register is 32 bits wide and is accessed as a word. The block answers with ERROR to an access
of another size, to an unaligned address, to an address outside the map, and to a write to a
read-only address.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Function
   * - 0x000
     - ``ID``
     - RO
     - 0x504A4531
   * - 0x004
     - ``CTRL``
     - WO, reads 0
     - commands
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - state and sticky events
   * - 0x00C
     - ``SCRIPT_LEN``
     - RW
     - number of scans, bits 3:0
   * - 0x010
     - ``BUSY_CYCLES``
     - RO
     - ``clk`` cycles in active passes since the last ``START``
   * - 0x014
     - ``FIRST_CODE``
     - RO
     - edge at which the first code of the last encode pass left the code-table read
   * - 0x018
     - ``SCAN_BYTES``
     - RO
     - bytes sent by the active or last encode pass, from release 1.2
   * - 0x040 to 0x06C
     - ``SCRIPT[0..11]``
     - RW
     - script entries, bits 23:0
   * - 0x100 to 0x12C
     - ``DC_TABLE0[0..11]``
     - RW
     - DC table 0, one entry per size
   * - 0x140 to 0x16C
     - ``DC_TABLE1[0..11]``
     - RW
     - DC table 1
   * - 0x400 to 0x5FC
     - ``HIST[0..127]``
     - RO
     - bin 2w in bits 15:0, bin 2w+1 in bits 31:16
   * - 0x800 to 0xBFC
     - ``AC_TABLE0[0..255]``
     - RW
     - AC table 0, one entry per symbol
   * - 0xC00 to 0xFFC
     - ``AC_TABLE1[0..255]``
     - RW
     - AC table 1

Bits not listed read as 0 and are ignored on write.

``CTRL`` commands
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Command
     - Accepted when
     - Action
   * - 0
     - ``START``
     - no pass is active and ``STATUS.LOADED`` is 1
     - clears ``BUSY_CYCLES`` and starts the counting pass of scan 0
   * - 1
     - ``CONTINUE``
     - ``STATUS.WAITING`` is 1
     - starts the next pass
   * - 2
     - ``LOAD``
     - no pass is active
     - clears ``STATUS.LOADED``, arms the input and ends the script

A command that is not accepted, or a write with more than one command bit set, does nothing and sets
``STATUS.CMD_ERR``. Bits 31:3 are ignored, so a write with none of bits 2:0 set does nothing.
``START`` with ``SCRIPT_LEN`` outside 1 to 12 sets ``STATUS.SCRIPT_ERR``, starts nothing and leaves
``BUSY_CYCLES`` unchanged. When a counting pass is about to start on an entry that is not a valid DC
or AC scan, ``STATUS.SCRIPT_ERR`` is set and the script ends. After the encode pass of the last scan,
``STATUS.DONE`` is set and the script ends.

The sequencer reads a scan's entry again at the start of each of its passes, so an entry rewritten
while waiting takes effect at the next pass, and an entry made invalid ends the script with
``STATUS.SCRIPT_ERR``. ``START`` with a bad ``SCRIPT_LEN`` while waiting leaves the script waiting.
The script ends after the encode pass of scan k when k + 1 is ``SCRIPT_LEN`` or more, compared as
that pass ends, so a lower ``SCRIPT_LEN`` written while waiting takes effect after the next encode
pass. A ``SCRIPT_LEN`` of 13 to 15 written while waiting ends the script after scan 11.
Bit 3 of an entry is reserved and reads 0.

``STATUS``
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``LOADED``
     - an image is stored
   * - 1
     - ``ARMED``
     - the input accepts beats
   * - 2
     - ``ACTIVE``
     - a pass is active
   * - 3
     - ``WAITING``
     - the script waits for ``CONTINUE``
   * - 4
     - ``ENCODE``
     - the active pass, or the next one while waiting, is an encode pass
   * - 11:8
     - ``SCAN``
     - the scan of the active pass, or of the next one while waiting
   * - 16
     - ``DONE``
     - sticky, the last scan's encode pass ended
   * - 17
     - ``SATURATED``
     - sticky, an input coefficient was saturated
   * - 18
     - ``LENGTH_ERR``
     - sticky, ``s_axis_tlast`` and the 7,680th beat did not coincide
   * - 19
     - ``ACCESS_ERR``
     - sticky, a table, script or ``SCRIPT_LEN`` write was ignored during a pass
   * - 20
     - ``CMD_ERR``
     - sticky, a command was refused
   * - 21
     - ``SCRIPT_ERR``
     - sticky, the script length or an entry was invalid
   * - 22
     - ``CODE_ERR``
     - sticky, an encode pass met a symbol with no code
   * - 23
     - ``OUT_STALL``
     - sticky, the output held a beat: ``m_axis_tvalid`` was high and ``m_axis_tready`` low at a ``clk`` edge
       (from release 1.5)

Writing 1 to a sticky bit clears it. An event in the same cycle as the clear leaves the bit set.
``SATURATED`` and ``LENGTH_ERR`` are set at the ``clk`` edge after the beat that causes them, and
``DONE`` at the edge after the last beat of the script. The core reset clears every sticky bit, and
``hresetn`` alone leaves them.

``OUT_STALL`` is present from release 1.5 on. Release 1.4 and earlier read bit 23 as 0 and ignore a write
to it, so software that does not know the bit sees no change. The ten-scan script's cycle budget assumes an
output that never holds the block back, so when a script's ``BUSY_CYCLES`` runs over its budget,
``OUT_STALL`` tells you whether the fabric held the output.

A pass is active from the ``clk`` edge at which its command is performed (edge 0) to the edge at which
its last count is written (counting pass) or its last beat is accepted (encode pass).
``BUSY_CYCLES`` counts the cycles between those edges, summed over the passes since ``START``.
``FIRST_CODE`` is cleared at edge 0 of every encode pass and then holds the number of the edge at
which the pass's first code left the code-table read, whatever its symbol, EOBn included, and whether
or not the symbol has a code. A pass that sends no code, such as a DC refinement pass, leaves it at 0.
``ENCODE`` and ``SCAN`` have no meaning while the script is idle.

``SCAN_BYTES``
~~~~~~~~~~~~~~

``SCAN_BYTES`` is present from release 1.2, the layout that adds it by ECO. Release 1.1 answers
ERROR at 0x018, as at any address outside the map.

Bits 19:0 count the bytes that the active or last encode pass has sent. Every beat accepted on the
bitstream output (``m_axis_tvalid`` and ``m_axis_tready`` high) adds the number of set bits of its
``m_axis_tkeep``, so stuffed zero bytes and the padding byte count, and the empty beat of a scan
with no byte adds 0. Bits 31:20 read 0. After the beat with ``m_axis_tlast`` the count is the scan's
length in bytes, which your firmware needs to place the next scan's header. The largest scan that
the block can send has 125,102 bytes, so the count never wraps (the specification derives the
figure).

The count is cleared when an encode pass starts and by the core reset. A counting pass, the pause
between passes and ``hresetn`` alone leave it unchanged. It holds from the beat with
``m_axis_tlast`` until the next encode pass starts, also when the script is done.

A read crosses to ``clk`` and the core takes the count at one ``clk`` edge during the read. The
value includes every beat accepted at a ``clk`` edge before the read's address phase ended, and no
beat accepted after its data phase ended. A read that the master issues once the last beat has
been accepted, or once ``STATUS`` has shown the pass ended, therefore returns the final count. A read
during an encode pass returns a count that lies between those two bounds and was the count at some
edge in between, and a read that follows a ``CONTINUE`` that starts an encode pass returns 0 or a
count of the new pass.

Requests that meet
------------------

While a pass is active, writes to the tables, the script and ``SCRIPT_LEN`` are ignored and set
``STATUS.ACCESS_ERR``, and reads of the tables and the histogram return 0 without waiting for the
memory. Such a read still crosses to the core and takes the usual read time. Other reads and
writes are served. Between passes (``STATUS.WAITING``) and when idle, every access is served.

Writes are posted. A write ends with OKAY and no wait state while the write queue (4 entries) has
room, and is performed in the core in the order of the writes. The queue passes a write on to the core
two ``hclk`` edges after its data phase ends, once the AHB reset's synchronizer shows that ``hresetn``
was high at that end (see Resets). A write that finds the queue empty is therefore performed at the
third to sixth ``clk`` edge after the second ``hclk`` edge that follows the end of its data phase. The
core performs a register write in one cycle and a table write in four, so writes queued behind table
writes wait longer, and a burst of table writes meets wait states once the queue is full. A read
waits until every earlier write has been performed, so it always sees them. Two writes to one
address take effect in their order. A command and a write that follows it are performed in that
order, so a table write right after ``CONTINUE`` may land after the pass has started and then is
ignored as above.

A read holds ``ahb_hreadyout`` low while its request crosses to the core and the data comes back:
one ``hclk`` cycle to raise the request, two synchronizer stages into ``clk``, the core's read, two
stages back into ``hclk`` and one ``hclk`` cycle to end the transfer. The core reads a register in
four ``clk`` cycles, a table between passes in seven and the histogram in eight. The first stage of
each synchronizer samples up to one period of its clock after its input changes, and the wait ends at
an ``hclk`` edge. A read on its own therefore holds ``ahb_hreadyout`` low for 7 or 8 ``hclk`` cycles
for a register, 9 or 10 for a table and 10 or 11 for the histogram, which is 9.0 to 14.2 ``clk``
cycles at 103 MHz and 10.5 to 16.5 at 120 MHz. A read right after another read first waits while the
acknowledge of the earlier one falls, which adds 2 or 3 ``hclk`` cycles, so reads back to back take up
to 14 ``hclk`` cycles at 103 MHz and 13 at 120 MHz (18.0 and 19.5 ``clk`` cycles). A synchronizer
whose first stage resolves late adds one cycle of its clock to these figures.

Beats on the input are not accepted while the input is disarmed, so the stored image cannot change
during a script. A ``LOAD`` during a pass is refused.

AHB responses
-------------

An ERROR response takes two cycles: ``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high.
IDLE and BUSY transfers get a zero-wait OKAY, also in the core reset window. The block answers
ERROR to:

* a transfer of a size other than a word, or at an unaligned address;
* an address outside the map above;
* a write to ``ID``, ``BUSY_CYCLES``, ``FIRST_CODE``, ``SCAN_BYTES`` or the histogram;
* any transfer in the core reset window (see below).

Resets
------

The AHB side samples each reset pin through a synchronizer in ``hclk``: two stages for the
assertion of either reset and the release of ``hresetn``, three for the release of ``rst_n``. While
``hresetn`` is high, the AHB outputs, the state of the AHB logic, the write queue's push and the read
request therefore change only at ``hclk`` edges, whenever either reset falls. The edges E, F, G and H
below are counted at the first stage, which the pin reaches within the delay given in the integration
notes. A pin that changes within that delay plus the setup time before an edge, or within the hold
time after it, may be taken one edge later, which moves the edge by one.

``rst_n`` alone
~~~~~~~~~~~~~~~

The core reset clears every register of the core, the script, ``SCRIPT_LEN``, the DC tables, the
histogram's valid bits and the write queue. The AC tables and the coefficient banks (SRAM) keep no
defined contents, so you must load the tables and the image again. The image is marked as not loaded
and the input is armed again once the core leaves reset. While the core is in reset,
``s_axis_tready`` and ``m_axis_tvalid`` are low and an active pass is abandoned without further
output.

Let E be the third ``hclk`` rising edge at which ``rst_n`` is low, and F the third ``hclk`` rising
edge at which ``rst_n`` is high again. The core reset window runs from E to F, both included. Until
E the AHB side serves transfers as usual, apart from the wait states below.

* A transfer whose address phase ends at an edge in the window gets ERROR and has no effect.
  The first one after F is served normally.
* A write whose data phase has not ended before E is never performed. It ends with OKAY if its data
  phase ends at E with no wait state, else with ERROR. The core side of the write queue is cleared as
  ``rst_n`` falls, so the queue can show full in the two cycles before E. A write whose address phase
  ends at E-2 or E-1 can then meet wait states, and ends with ERROR.
* A write that ended before E and is still in the write queue is dropped. Since the core reset
  clears all that such a write could have set, apart from the AC tables, this is the same as if it
  had been performed.
* A read whose data phase has not ended before E ends with ERROR.

``hresetn`` alone
~~~~~~~~~~~~~~~~~

The AHB reset clears only the AHB protocol logic. The core finishes its pass, both streams run on,
and every write whose data phase ended before the reset is performed. A read whose request has
reached the core is completed there, and its data is discarded.

Let G be the third ``hclk`` rising edge at which ``hresetn`` is low, so that G-2 is the first, and H the
second ``hclk`` rising edge at which ``hresetn`` is high again. The AHB logic is in reset from G to H, both
included: in the cycle that ends at each of these edges it pushes no write, starts no read and gives the
outputs below, and its state machine returns to idle at each of them. Until the cycle before G the AHB
side answers transfers as usual.

* A write whose data phase ends before G-2 is performed once, with the data on ``ahb_hwdata`` at its last
  edge. A write whose data phase ends at an edge from G-2 to H is never performed, so the block takes no
  write data from a master in reset. At G-2 and G-1 such a write still gets its usual response.
* A read whose data phase ends at G-2 or G-1 returns its data as usual. A transfer in its data phase at G
  is abandoned. An abandoned transfer has no defined response, since the master is in reset too.
* While the AHB logic is in reset, ``ahb_hresp`` is low, and ``ahb_hreadyout`` is high unless a
  transfer has been captured while the AHB logic is in reset. The capture registers have no reset, so
  ``ahb_hreadyout`` is defined only after the first ``hclk`` edge at which ``ahb_hready`` is high.
  ``ahb_hready`` may be low while another slave adds wait states, and the block then captures
  nothing.
* The address phase of a transfer is captured at any edge at which ``ahb_hready`` is high, also
  while the AHB logic is in reset. A transfer captured at an edge from G to H is held with
  ``ahb_hreadyout`` low until the reset ends, and is then served as usual. A transfer in the first
  cycle after ``hresetn`` rises is therefore never lost.

Both resets
~~~~~~~~~~~

Each reset has the effects above. A transfer whose address phase ends in the core reset window gets
ERROR, unless ``hresetn`` abandons it first.

Latency and throughput
----------------------

Edge 0 is the ``clk`` edge at which a pass starts. The first block's first code leaves the
code-table read at edge 8 if its first symbol is at zigzag position 0 to 31, and at edge 9 if it is
at 32 to 63. This meets the limit of 10 cycles for a first block that has a symbol in the scan's
band. A later block's first code leaves 8 or 9 cycles after the edge that puts the block's address
on the bank pins, one cycle more when an EOB run symbol goes first.

The block examines 32 coefficients and emits one symbol per cycle. A block costs the larger of its
read cycles (1 in a DC scan, else 2) and its symbol cycles. In an encode pass, the correction bits
that follow a symbol or an EOB run cost one more cycle per 32 bits, since they leave as tokens of their
own. A counting pass sends no correction bits, so its refinement scans run faster than their encode
passes. Libjpeg's ten-scan progression of the preview image, both passes, finishes in
under 40,000 ``clk`` cycles of active passes.
