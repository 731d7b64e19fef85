SCAN_BYTES verification
=======================

Release 1.2 adds the read-only register ``SCAN_BYTES`` at 0x018 (interface document, ``SCAN_BYTES``).
A beat register in ``pje_regs`` takes the set bits of ``m_axis_tkeep`` at every accepted beat, and a
20-bit count adds it one edge later. The count clears at the start of an encode pass and on the core
reset, and the AHB slave decodes 0x018 as a read-only word. The RTL, model and bench changes stand as
the three patches in ``eco/``, which ``make eco_source`` applies to a copy under ``build/eco/src``.
This record covers the verification of that copy on RTL. The ECO layout is not part of it.

Runs
----

All runs used 4 threads. The sign-off runs read the copy's ``build/eco/design.json``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
   * - eco_test
     - c51f7b0
     - ``make eco_test``
   * - bench-1
     - 4216dee
     - ``signoff run signoff/pje_eco.toml --only lock,design,bench -j 4 --out /var/cache/eco-so/bench-1``
   * - bench-mut-1
     - 4216dee
     - ``signoff run signoff/pje_eco.toml --only coverage,mutants -j 4 --out /var/cache/eco-so/bench-mut-1``
   * - bench-2
     - 4216dee
     - ``signoff run signoff/pje.toml --only coverage -j 4 --out /var/cache/eco-so/bench-2`` (release 1.1's RTL)
   * - bench-mut-3, bench-mut-4
     - c51f7b0
     - as bench-mut-1 with ``--only mutants --seed 2`` and ``--seed 3``, two review draws
   * - bench-5
     - c51f7b0
     - as bench-1
   * - bench-6, bench-7
     - c51f7b0
     - ``--only bench`` on ``signoff/pje.toml`` and then on ``signoff/pje_eco.toml``, back to back

The top-level bench is the same in both commits. Commit c51f7b0 changes only the unit bench of
the AHB slave (below).

Model and unit benches
----------------------

``make eco_test`` runs the copy's model tests, generates the cases again and compares them with the
copy's ``tests/cases``, runs the independent decode, and runs every unit bench of the copy. CI runs
it after ``unit_test``. From a fresh copy it took 125 s, most of it in building the unit benches.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - model tests
     - 17 passed, 0 failed (4 of them new: beats, the register, a script, the width)
   * - generated cases
     - no difference from the copy's ``tests/cases``
   * - independent decode
     - 5 passed, 0 failed
   * - unit benches
     - 8 of 8 pass. The AHB slave's bench reads ``SCAN_BYTES`` 15 times in each of its two encode
       passes (401 and 510 bytes with seed 1), and passed with seeds 1 to 8.

Timing of a read
~~~~~~~~~~~~~~~~

A read samples the count at one ``clk`` edge, 7 to 9 edges after its address phase in most reads, and
the interface promises only a value between two bounds: every beat accepted before the address
phase ended, and no beat accepted after the data phase ended. The top-level bench checks exactly
that. A count that lags one edge more, or one edge less, stays within the bounds, so all 12 runs
passed with either fault.

The unit bench of the AHB slave now checks each read where the core takes it. At every ``clk`` edge
with ``c_rd_done`` high for word 6, ``c_rd_data`` must equal the bytes that the stream stand-in
accepted up to two edges earlier, since the start of the encode pass. The stand-in clears its own
count when it first sees an encode pass active, which is the edge at which the register clears.

Top-level bench
---------------

bench-5 passed 16 of 16 items: the 12 runs, the single ``dut``, both clock periods and the reset.
The runs read ``SCAN_BYTES`` 5,969 times together.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (final-2)
     - Patched copy (bench-5)
   * - ``bench_script_cycles``
     - 18,357
     - 18,357
   * - ``bench_pause_cycles``
     - 34,473
     - 34,708
   * - runs
     - 12
     - 12

The pauses grow by 235 cycles because the firmware reads ``SCAN_BYTES`` while it waits between
passes. The script cycles do not change.

The bench must stay within 12 runs and 40 s. It has 12 runs. The check took 27 s in bench-1 (17.5 s
of simulation) and 35 s in bench-5 (28.2 s). The machine's speed changed between those runs, so
bench-6 and bench-7 ran back to back. Release 1.1's bench took 35 s (24.7 s of simulation) and the
patched bench 33 s (25.6 s). The patched bench therefore costs about 1 s of simulation. It is within
the limit, with little to spare on a slow machine.

Coverage
--------

.. list-table::
   :header-rows: 1

   * - Measure
     - Release 1.1 RTL (bench-2)
     - Patched RTL (bench-mut-1)
     - Bar
   * - lines
     - 1,259 of 1,260 (99.92%)
     - 1,281 of 1,282 (99.92%)
     - 90%
   * - branches
     - 483 of 489 (98.77%)
     - 492 of 498 (98.80%)
     - 90%

Every new line and branch is reached. The six points that were not reached are the same before and
after. The line is the default item of the read-select case in ``pje_regs``, which only word 7 would
reach, and the slave refuses word 7.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - bench-mut-1 (sign-off draw)
     - bench-mut-3 (seed 2)
     - bench-mut-4 (seed 3)
     - Bar
   * - all modules
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
     - 26 of 30 (85%)
   * - control logic
     - 19 of 20 (95%)
     - 18 of 20 (90%)
     - 19 of 20 (95%)
     - 14 of 20 (70%)

The sign-off draw is the same as in mutants-4, with the same two survivors, and none of its mutants
lies in the new logic::

   all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   note: survivor 22 (all): .../rtl/pje_classify.sv:236: '6'(i) < chunk_nbits' stuck at 1 ...
   note: survivor 90 (control): .../rtl/pje_scan_seq.sv:264: u_scan_seq.pass_start is never reset

Both are judged in the record of mutants-3 and mutants-4 and proved to change no output. The two
review draws looked for mutants in the new logic. Seed 3 drew one, ``word[2]`` stuck at 1 in
``word <= WORD_SCAN_BYTES`` of the slave's decode, and ``reset_ahb`` caught it. No draw held a mutant
of ``scan_bytes`` or ``beat_bytes``. The faults below stand in for those.

The review draws left survivors in release 1.1's logic, which are not judged here:

* seed 2, 18: ``u_read_handshake.u_request_sync.stage2`` is never reset;
* seed 2, 108, and seed 3, 94: ``u_scan_seq.pass_begin`` inverted as the condition for
  ``cfg_refine`` and for ``pass_comps``;
* seed 2, 109, and seed 3, 4: ``~write`` stuck at 1 in a bank SRAM wrapper's read enable, of the same
  kind as mutant 16 of mutants-2.

Seed 3 also counted one hung run, a mutant of the input's final-beat compare in ``reset_ahb``.

Faults
------

Each fault was applied by hand to a copy of the patched sources under ``build/faults``, which is not
committed. The whole bench ran on each with ``tb/run_bench.sh`` and the AHB slave's unit bench with
``tb/unit/run_pje_ahb_slave.sh``. The copies hold the top-level bench of 4216dee and the unit bench
of c51f7b0. Every fault failed at least one run. The unaltered copy passes them all.

.. list-table::
   :header-rows: 1
   :widths: 22 12 30 36

   * - Fault
     - Top-level runs failed
     - Unit bench
     - Check that caught it first
   * - count not cleared when an encode pass starts
     - 11 of 12
     - fails
     - read bounds and expected count, ``workload`` scan 1
   * - count cleared by every pass, counting passes too
     - 10 of 12
     - fails
     - expected count in a counting pass
   * - count also cleared by ``hresetn``
     - 1 (``reset_ahb``)
     - not valid, the port is left open there
     - ``SCAN_BYTES`` read in the AHB first-access trials, then the reads around a pulse in a pass
   * - count not cleared by ``rst_n``
     - 2 (``reset_core``, ``reset_both``)
     - fails
     - first read after a core reset in an encode pass, read after both resets from the start state
   * - beats counted without ``m_axis_tready``
     - 11 of 12
     - fails
     - read bounds in ``backpressure``, the held last beat in ``ahb``
   * - only 4 bits of ``m_axis_tkeep`` counted
     - 12 of 12
     - fails
     - read bounds
   * - every beat counted as 8 bytes
     - 12 of 12
     - fails
     - read bounds after a partial last beat
   * - beats never counted
     - 12 of 12
     - fails
     - read bounds, and ``SCAN_BYTES 0 after 64 bytes`` in ``reset_core``
   * - clear applied at the pass's first nonzero beat
     - 9 of 12
     - passes
     - read bounds before the first beat, and with the stop after 20 errors lifted, the scan with
       no byte in ``corrbuf``
   * - bits 31:20 read 0x001
     - 12 of 12
     - fails
     - bits 31:20 set
   * - read of 0x018 answers ERROR (release 1.1's decode)
     - 12 of 12
     - fails
     - read of ``SCAN_BYTES`` got ERROR
   * - write to 0x018 answers OKAY
     - 1 (``ahb``)
     - fails
     - read-only writes, the write during a pass, the writes while waiting
   * - count lags one edge more
     - 0 of 12
     - fails
     - core-edge check of the unit bench
   * - count adds a beat at its own edge
     - 0 of 12
     - fails
     - core-edge check of the unit bench
   * - read response passed through unheld
     - 12 of 12
     - fails
     - histogram and table reads, before any ``SCAN_BYTES`` check
   * - hole in ``m_axis_tkeep`` of full beats (packer)
     - 12 of 12
     - passes
     - the sink's own keep check, which stops the run before the byte comparison

Some checks of the bench patch test the bench itself, and these faults were made in copies of the
bench:

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Bench fault
     - Runs failed
     - Check
   * - last beat released 3 edges after the read's address phase, every time
     - ``dc_single``, ``roundtrip``
     - no read took its sample before a last beat that its window holds
   * - first reads after a reset posted one edge early
     - ``reset_core``, ``reset_ahb``
     - address phase ended at F (or H), not the edge after
   * - bench counts every beat as 8 bytes
     - 12 of 12
     - bytes by ``m_axis_tkeep`` against the sink's bytes
   * - scan with no byte checks the Y DC values
     - ``corrbuf``
     - the case has a Cb DC value other than 0
   * - scan with no byte run as a Y DC scan
     - ``corrbuf``
     - the scan sent bytes, then its ``STATUS`` and ``SCAN_BYTES``
   * - scan with no byte run twice
     - ``corrbuf``
     - the scan with no byte follows no byte
   * - unit bench stream stand-in never switched on
     - unit bench
     - the stream stand-in sent no byte
   * - (read of 0x018 answers ERROR, above)
     - unit bench
     - fewer than 8 reads of ``SCAN_BYTES`` in an encode pass

Lines from the failing runs::

   count lags one edge more, unit bench
   ERROR   26498.0 ns: SCAN_BYTES taken as 49 at the core, 52 bytes accepted up to two edges back
   count adds a beat at its own edge, unit bench
   ERROR   26216.5 ns: SCAN_BYTES taken as 13 at the core, 11 bytes accepted up to two edges back
   count not cleared when an encode pass starts, workload
   [158306.424 ns] ERROR scan 1 encode pass: SCAN_BYTES 285, the bench counts 0 to 0 from clk edge 16294 to 16307
   count cleared by every pass, workload
   [112131.424 ns] ERROR scan 1 counting pass: SCAN_BYTES 0, expected 285
   count also cleared by hresetn, reset_ahb
   [132086.294 ns] ERROR ahb first access -2, SCAN_BYTES read: read at A=10553 gave 00000000, expected 000000bd
   [180010.294 ns] ERROR first read after an AHB reset in a pass: SCAN_BYTES 8, the bench counts 16 to 24 from clk edge 18532 to 18542
   count not cleared by rst_n, reset_core
   [180379.338 ns] ERROR first read after a core reset in an encode pass: SCAN_BYTES 72, expected 0
   beats counted without m_axis_tready, ahb
   [147983.672 ns] ERROR last beat held: SCAN_BYTES 3475, the bench counts 184 to 184 from clk edge 15233 to 15243
   only 4 bits of m_axis_tkeep counted, workload
   [106968.924 ns] ERROR scan 0 encode pass: SCAN_BYTES 4, the bench counts 8 to 8 from clk edge 11007 to 11019
   every beat counted as 8 bytes, extremes
   [110956.424 ns] ERROR scan 0 waiting after its encode pass: SCAN_BYTES 752, the bench counts 748 to 748 from clk edge 11419 to 11429
   beats never counted, reset_core (stop lifted)
   [180166.838 ns] ERROR SCAN_BYTES 0 after 64 bytes
   clear at the first nonzero beat, corrbuf (stop lifted)
   [384831.424 ns] ERROR after a scan with no byte: SCAN_BYTES 630, expected 0
   bits 31:20 read 0x001, workload
   [77768.924 ns] ERROR scan 0 counting pass: SCAN_BYTES 00100000 has bits 31:20 set
   read of 0x018 answers ERROR, workload
   [77668.924 ns] ERROR scan 0 counting pass: read of SCAN_BYTES got ERROR
   write to 0x018 answers OKAY, ahb
   [10421.172 ns] ERROR read-only: write of 018 size 2 got OKAY, expected ERROR
   [142283.672 ns] ERROR SCAN_BYTES write during a pass: write of 018 size 2 got OKAY, expected ERROR
   [174108.672 ns] ERROR a write to SCAN_BYTES while waiting got OKAY
   last beat released at a fixed offset, dc_single
   [467356.424 ns] ERROR no read of SCAN_BYTES took its sample before a last beat that its window holds
   first reads posted early, reset_core
   [180291.838 ns] ERROR first read after a core reset in an encode pass: address phase ended at edge 14421, F is 14421
   bench counts every beat as 8 bytes, workload
   [111531.424 ns] ERROR scan 0: 288 bytes by m_axis_tkeep, 285 in the sink
   scan with no byte run as a Y DC scan, corrbuf
   [388906.424 ns] ERROR the scan with no byte sent 244 bytes
   [389168.924 ns] ERROR after a scan with no byte: SCAN_BYTES 244, expected 0

The top-level bench stops a run after 20 errors. Two faults reached that limit before the check that
this record wanted to see, so those two checks ran in a copy with the limit lifted. The ``hresetn``
fault adds a port to ``pje_regs``, which the unit bench leaves open, so its unit result does not
count.

Review cases
------------

The cases of the design review (section SCAN_BYTES review) and the tests that cover them:

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Case
     - Test
     - Faults caught
   * - read in the cycle of the last accepted beat
     - Aimed reads in every run except ``workload``: the sink holds the last beat and releases it 3 to
       10 edges after a read's address phase. The read bounds apply, and in a run with at least 8
       reads across a last beat one of them must miss it. The unit bench checks each read at its
       core edge.
     - lag one edge more, lag one edge less (unit bench), fixed release offset
   * - back-pressure
     - ``backpressure`` and ``roundtrip_stall`` (slow sink), and in ``ahb`` a pass stalled at its
       first beat and a held last beat, which must not count. The unit stand-in drops
       ``m_axis_tready`` at random.
     - beats without ``m_axis_tready``
   * - scan with no byte
     - ``corrbuf``: a Cb DC scan with no code for size 0 sends only an empty last beat and must read
       0 after a scan that sent bytes. The model test ``test_scan_bytes_register`` covers the same.
     - clear at the first nonzero beat
   * - reads during a counting pass and a pause
     - Every case run reads during each counting pass and in the pauses after both passes. ``ahb``
       reads after a script error, after ``DONE``, after a ``START`` that follows ``DONE``, after a
       ``CONTINUE`` to an invalid entry and after a ``LOAD`` between passes.
     - clear on every pass, clear not at the encode pass
   * - ``rst_n`` alone mid-pass
     - ``reset_core``: a read after 64 bytes, the core reset, the first read after it and a read
       after the pass. The reset in test mode during an encode pass reads 0 after it.
     - not cleared by ``rst_n``, beats never counted
   * - ``hresetn`` alone mid-pass
     - ``reset_ahb``: a read before the pulse, the first read after it and the rest of the pass, which
       must count on.
     - cleared by ``hresetn``
   * - first read after each reset
     - First reads of ``SCAN_BYTES`` for offsets -2 to 4 after the core reset, -2 to 3 after the AHB
       reset and -2 to 4 after both, in ``reset_core``, ``reset_ahb`` and ``reset_both``, and a read
       with its address phase on the first edge after each reset window.
     - cleared by ``hresetn``, not cleared by ``rst_n``, bits 31:20 set, reads posted early
   * - read right behind a ``CONTINUE`` or racing ``START``
     - The first read of each encode pass follows its ``CONTINUE`` at once, and a read follows each
       ``START``, which must return the last encode pass's count.
     - not cleared at the pass start
   * - width
     - Not covered by the bench. ``test_scan_bytes_width`` in the model tests builds a scan of
       122,850 bytes.
     - none
   * - read-select codes
     - ``ahb`` reads every register after reset and checks that word 7 (0x01C) answers ERROR.
     - read of 0x018 answers ERROR
   * - scan shift and capture over the new flops
     - Not covered by the bench, since the RTL has no scan chain. The shift simulation on the ECO
       layout's netlist covers it (``scripts/scan_shift.sh``), with gate simulation for capture.
       Neither ran here.
     - none

What was not checked
--------------------

The faults ran on RTL only, and none ran in gate simulation. The ECO netlist and layout were not
built in this worktree, so the shift simulation and the gate-level runs of the patched bench that
the design review lists for E1 to E4 are still open. The unit bench's core-edge check is not part of
the sign-off's mutant runs, which use the top-level bench alone. A mutant that only moves the count
by one edge would therefore survive there. The survivors of the two review draws in release 1.1's
logic were not judged.

The layout-level checks ran afterwards on the ECO layout, in runs eco-2 and release-1.2 (ECO
record): the shift simulation through the ECO's chain record passed 16 of 16 chains, and the
sign-off's gate simulation of the patched bench on the ECO netlist passed 24 of 24 items. The gate
simulation runs in functional mode, so capture in test mode over the new flops is not simulated.
