Functional ECO of release 1.2
=============================

Release 1.2 adds ``SCAN_BYTES`` to release 1.1's routed layout as a functional ECO (ECO plan). The
ECO stage (``make eco_layout``, ``flow/lib/functional_eco.tcl``) starts from ``build/pje/final.odb``
as make builds it from the release's scripts. It compares the release's netlist with the patched
RTL's synthesized netlist (``scripts/eco_compare.py``), copies the changed cones into the database,
connects the new flops to the clock, reset, scan enable and chain, repairs timing on extracted wires,
reroutes the changed nets and fills. Every run below was made with four threads.

Runs
----

eco-1
   The stage as the previous session left it (commit 14fa498), judged with ``--only
   frozen,equiv,placement,slack,clocks,electrical``. Equivalence, placement and slack passed.
eco-2
   The stage of commit 3d7ef88 with the frozen exceptions of commit 3a986bc, judged by a whole sign-off
   run of ``signoff/pje_eco.toml``, and ``make eco_measures``.
release-1.2
   A clean checkout of the release commit, ``make signoff SIGNOFF_FLAGS=--record THREADS=4``, then
   ``signoff run --release`` on both configurations. See the README.

What failed on the way
----------------------

eco-1 failed three checks::

   fail clock_tree: 28 changes: eco_scan_bytes_gate (added), ... and 23 more
   fail placement: 135 changes: _27589_ (removed), _31895_ (removed), ... and 130 more
   fail port_buffers: 12 ports meet logic with no buffer or pad between: ahb_haddr[10], ...
   fail slew/func/typ_1p20V_25C: 200.18 ps (at most 150), u_regs.scan_bytes[15]$_DFFE_PP0P_/CLK; 20 of 6484 pins over

* The comparison matched new logic on an address input to the port's own net, which in the release
  drives only its port buffer. New logic on an input port now takes the port buffer's output, and the
  ECO now removes 133 cells in place of 135.
* Each new clock gate drove its five count flops directly, and ``sg13g2_slgcp_1`` gave a clock slew
  of 200 ps there. Each gate now drives one ``sg13g2_buf_4``, as the release's gates drive one clock
  buffer each. The largest clock slew is now 65.9 ps.
* The frozen check had no exceptions yet. They are now named in ``signoff/pje_eco.toml``.

eco-1 also gave its new reset, scan enable and test enable pins a tree of their own from a net far up
the release's trees, 333, 288 and 624 um from the pins, because every leaf of those trees already had
8 loads. The stage now splits the new pins by location into clusters of at most seven, and hangs each
cluster on a new buffer below the nearest leaf, which takes one of that leaf's own sinks as well so
that the leaf keeps 8 loads. The four reset clusters are 2.8 to 10.7 um from their leaves, the scan
enable clusters 5.1 to 10.3 um, and the four test enables 17.1 um. Four release flops gained a buffer
on their reset pin, and four flops and one clock gate on their scan or test enable (the stage's log
names them).

The first versions of that change stopped on the database's dont-touch flags (ODB-0372 on the leaf's
net, ODB-0370 on a buffer of the previous cluster). Both are fixed in the stage.

Result
------

eco-2 passed every check but the record, which had no row for the ECO configuration yet::

   PASS  frozen       7 of 7 items passed, 178 s
   PASS  drc          3 of 3 items passed, 2156 s
   PASS  goals        7 of 7 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL pje_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

``make eco_measures`` passed: the four-state reset check on the patched RTL, the shift simulation with
16 of 16 chains, and the views check (0 misses, 48.4 ps inside the model limit).

.. list-table:: The patch and the layout, eco-2 against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1 (release-1.1)
     - Release 1.2 (eco-2)
   * - Cells at synthesis, flow's count
     - 30,974
     - 31,152 (+178)
   * - Cells at synthesis, sign-off's count
     - 30,964
     - 31,142 (+178)
   * - Registers
     - 6,460
     - 6,484 (+24)
   * - Registers whose next state changed
     -
     - 22 (``response_data[19:0]``, ``read_select[0]``, ``capture_error``)
   * - Cells copied into the layout from the new netlist
     -
     - 270
   * - Cells added in the layout (frozen check), of them by repair
     -
     - 381, 98
   * - Cells removed, resized, moved
     -
     - 133, 0, 0
   * - Nets rerouted (frozen check)
     -
     - 889, of 797 whose pins changed
   * - Worst setup slack, func, slow
     - +1.264 ns
     - +0.802 ns (``scan_bytes[1]`` to ``scan_bytes[19]``)
   * - Worst hold slack, fast
     - +0.076 ns
     - +0.085 ns
   * - Power, bench workload, typical
     - 10.813 mW
     - 10.845 mW (+0.032)
   * - Standard-cell area
     - 729,946 um2
     - 733,493 um2 (+3,547)
   * - Scan chain 11
     - 417 flops
     - 441 flops
   * - DRC, LVS, antennas
     - clean
     - clean

Run release-1.2 built the ECO again from a clean checkout and repeated every figure of eco-2 in the
table, with SIGNOFF PASS with and without the release bars (runs table, release-1.2).

All five goals of the ECO configuration are met: 381 cells added against 500, none moved, 10.845 mW
against 11.0, 733,493 um2 against 740,000, and 889 rerouted nets against the plan's 3,000.

The worst setup path is now the count's own adder: synthesis builds it as a ripple carry of 20
stages (8.3 ns of the 9.708 ns period at the slow corner, 0.80 ns left). The stage's own timing on
its extracted wires read that path 0.13 ns, 0.67 ns below sign-off, so the stage saw no setup to
repair. The release's paths read the same in both (+1.238 ns in the stage, +1.264 ns at sign-off),
and the gap on the new path was not traced further.

Not done
--------

The correlation and channel measures (``make measures``) read the stage databases of a full flow
run, which the ECO layout does not have, so they stand for release 1.1's layout alone. The
wire-delay miss stays as it was on release 1.1.
