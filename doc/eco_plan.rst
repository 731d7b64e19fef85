Release 1.2 ECO plan
====================

Release 1.2 adds the read-only register ``SCAN_BYTES`` at 0x018 (interface document, Registers) to
the layout of release 1.1, which chip integration already holds. The change is a functional ECO on
release 1.1's routed database. The RTL, constraints and layout scripts of release 1.1 stay as they
are, so make still rebuilds that database, and the ECO is a scripted stage that starts from it.

Change
------

The change to the RTL, the model and the testbenches is kept in ``eco/`` as patches, which make
applies to a copy under ``build/eco/src``. It touches four RTL files.

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``pje_pkg``
     - the word address of ``SCAN_BYTES``
   * - ``pje_ahb_slave``
     - word 6 is in the map and read-only, so a read is served and a write answers ERROR
   * - ``pje_regs``
     - a beat register of 4 bits (the set bits of ``m_axis_tkeep`` at an accepted beat), the count of
       20 bits, a new read-select code after the last one, and the count on the read data
   * - ``pje_top``
     - ``m_axis_tvalid``, ``m_axis_tready`` and ``m_axis_tkeep`` to ``pje_regs``

The count clears in the cycle after edge 0 of an encode pass (``seq_active`` has just risen and
``seq_encode`` is high) and adds the beat register otherwise. The read select keeps its codes, and
the new code is the one after ``WORD_NONE``, so the registers that the ECO takes over are only the
new ones and those whose next state reads the new code.

Expected size
~~~~~~~~~~~~~

The resynthesized netlist should differ from release 1.1's in these parts:

* 24 new flops, the 20 of the count behind one new clock gate and the 4 of the beat register;
* the population count of ``m_axis_tkeep`` and a 20-bit adder, about 95 cells, since the kit has no
  full adder;
* the clear and the gate's enable, about 5 cells;
* the decode of word 6 on the AHB side and in the read select, and one more input to bits 19:0 of
  the read-data multiplexer, about 40 cells.

That is about 180 cells before repair. Timing repair, hold cells and the scan link add a few dozen.
The goal of 500 added cells leaves room for a multiplexer that synthesis restructures more widely
than this.

ECO stage
---------

Steps 5, 6 and 8 below were fixed after the review of the change (design review, SCAN_BYTES
review, findings E1 to E5).

The stage runs on ``final.odb`` of release 1.1 as make builds it, in ``build/pje_eco``.

1. Synthesize the patched copy with the release's synthesis script and constraints. This netlist is
   the reference for equivalence.
2. Write the netlist of the release 1.1 database, and compare the two. Registers match by name.
   Every other net is matched by its function, from a simulation of both netlists with the same
   random values on the ports and register outputs, with ``scan_en`` and ``scan_mode`` at 0.
3. For each register that is new or whose next state differs, copy its fan-in cone from the new
   netlist into the database, back to the first nets that the database already has. New cells and
   nets are named ``eco_`` and then the register or port that they serve.
4. Reconnect the changed registers' inputs to the copies, and remove the cells that the change
   leaves without a load.
5. Swap the new flops for their scan twins and insert them into the ``clk`` chain whose flops lie
   nearest, in one run ordered by location. That chain stays under its limit of 600 flops, and the
   stage writes the ECO's chain record.
6. Connect clock, reset and test pins by rule, never by function, since with ``scan_mode`` at 0 the
   reset synchronizer's last stage has the core reset's function. The new clock gates and the beat
   register go on the nearest leaves of the ``clk`` tree that reach the port through buffers alone and
   have room under the fanout limit of 8. Each gate drives its flops through one new clock buffer, as
   the release's gates do. The new ``RESET_B`` pins are split by location into clusters of at most
   seven, and each cluster goes on the nearest leaf of the core reset tree. The release fills its
   leaves to the limit, so a cluster gets a new buffer on that leaf, which it shares with the leaf's
   own sink nearest the cluster, and the leaf keeps its load count. The test pins go on the scan enable
   trees in the same way.
7. Remove the fill, place each new cell at the centre of the pins that it joins, and legalize with
   every start cell locked, so that only new cells move.
8. Repair setup and hold in both modes on the new and changed nets with the release's margins, on
   extracted wires, in up to three rounds. Start cells are dont_touch during repair, so that
   none is resized, and locked at each legalization.
9. Reroute incrementally: the wires of every net whose pins changed are removed, global routing
   adds their guides, and detailed routing routes them. Then fill, write the DEF, the GDS and the
   views.

The stage prints the cells added, removed and resized, and the nets whose pins changed.

Frozen layout
-------------

The ECO's sign-off configuration starts from release 1.1's routed database and keeps its ports,
pins, pin order, outline, placement and clock tree. Two kinds of exception are named there, each
with its reason: the cells that the change leaves dead, which are removed, and the new sinks of the
``clk`` tree (the new clock gates and clock buffers, and the new flops). The reset and scan enable
trees are not held by the frozen check, and the sinks that now share a new buffer there are listed in
the ECO's log.

Rerouted nets
~~~~~~~~~~~~~

A net must be rerouted when one of its pins changes. Each new cell drives one new net and adds a
load to up to four nets, and each removed cell frees one net and unloads up to four. At about 200
added and 100 removed cells, that is at most 1,500 nets, most of them shared between neighbours, so
some 400 in practice. The detailed router also moves wires of neighbouring nets where a new wire
needs their tracks, up to as many again, and the frozen check counts those too. The goal
``nets_rerouted`` is therefore at most 3,000, and the record gives the figure and how many of those
nets had no pin change.

Verification
------------

The patched copy of the top-level testbench reads ``SCAN_BYTES`` after every encode pass of the
workload and compares it with the bytes that it counts itself at ``m_axis``. It also reads the
register during passes and pauses, and after each reset, and writes it. Every earlier test must
pass on the patched copy, and the mutant check runs on the patched RTL with the same bars.

The ECO layout must meet everything that release 1.1 meets: sign-off in every mode and corner, the
shift simulation through all 16 chains with the new flops on them, the four-state reset check, and
the hand-off views with their check.
