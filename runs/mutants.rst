Mutants
=======

Run mutants-2 left five survivors in the draw over all modules, 25 of 30 caught against 26 needed.
Four of them were observable and now fail a run of the bench. The fifth is proved to change no
output. The RTL is unchanged.

Run mutants-3
-------------

The sign-off's mutant check alone, on the tree of commit c857a71 (RTL of commit d3b4a03)::

   signoff run signoff/pje.toml --only mutants --out build/mutants_h/run1

It took 141 s and reported::

   all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   fail pending/all: nothing fails under the pending row pje:mutants:all: remove the row
   note: survivor 22 (all): rtl/pje_classify.sv:233: '6'(i) < chunk_nbits' stuck at 1 ...
   note: survivor 90 (control): rtl/pje_scan_seq.sv:264: u_scan_seq.pass_start is never reset
   note: survivor 108 (control): rtl/pje_huff_lookup.sv:198: u_huff_lookup.pk_valid is never reset

Both bars pass. The check failed only on the open row of ``signoff/pending``, which no longer has
anything to cover.

.. list-table::
   :header-rows: 1

   * - Draw
     - mutants-2
     - mutants-3
     - Bar
   * - all modules
     - 25 of 30 (83%)
     - 29 of 30 (96.7%)
     - 26 of 30 (85%)
   * - control logic
     - 17 of 20 (85%)
     - 18 of 20 (90%)
     - 14 of 20 (70%)

Survivors of mutants-2
----------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Caught by
   * - 16
     - ``u_bank5.u_sram``: ``A_REN`` loses its ``~write`` term, so a bank reads while it is loaded
     - the SRAM port checker bound to the macros, in every run that loads an image (first by
       ``reset_ahb``)
   * - 17
     - ``u_write_fifo.u_write_pointer_sync.stage2`` is never reset
     - ``reset_core``, the core reset in test mode with both clocks stopped
   * - 21
     - bit 2 of the classifier's ZRL room sum stuck at 0
     - ``corrbuf``, the counting pass of scan 4 takes 620 cycles against the model's 619
   * - 22
     - the chunk mask of correction bits stuck at 1
     - not caught, proved equivalent (below)
   * - 23
     - ``u_classify.sig_after[8]`` stuck at 0
     - ``corrbuf``, the counting pass of scan 4 takes 618 cycles against 619

Mutants 21 and 23 change only how long the classifier stays in a window, so they moved a pass's
length by one cycle and no byte. The model now computes every counting pass's length cycle by cycle
(commit d2488bb). It matches all 35 counting passes of the five cases as the RTL runs them, for
example 489, 1102, 209, 236, 1642, 1458, 489, 221, 240 and 2354 cycles for the workload's ten scans.
The bench requires ``BUSY_CYCLES`` to grow by exactly that over every counting pass. None of the
case images held the two block shapes that these mutants change, so ``corrbuf`` gained a Y block
whose first window ends just short of room for a ZRL and one with history at position 8 ahead of a
newly nonzero coefficient in window 1. The same check also catches control mutant 102
(``pick_room`` stuck at 1), a survivor before.

Mutant 16 changes only pins that no output reads, since a bank's read register captures nothing
during a load. The specification now states the port rule, and a checker bound to each single-port
macro fails an enabled access that does not have exactly one of ``A_WEN`` and ``A_REN`` high
(commit 8484db8). It is bound to the kit's macro, not the wrapper, because the flattened netlists
that the mutant and gate runs simulate keep only the macro.

Mutant 17 cannot show in functional mode. A core reset clears the first stage at once, and the
release through the core's reset synchronizer gives two ``clk`` edges with the FIFO still in reset,
which copy that zero into the second stage. In test mode ``scan_mode`` takes ``rst_n`` straight to
the FIFO, so with the clocks stopped no edge refills the stage. The new trial leaves three writes
in the queue's pointers, stops both clocks, pulses ``rst_n`` for 50 ns with ``scan_mode`` high and
runs eight capture cycles (commit 9a1ef4c). With the mutant the queue replays its stale entries and
``SCRIPT_LEN``, ``SCRIPT[0]`` and ``SCRIPT[1]`` read back 2, 7 and 0x10FC11 instead of 0.

Each new check was first seen to fail with its mutant applied by hand to a copy of the RTL under
``build/mutants_h``, with the lines above. The twelve bench runs take 17.6 s together, as before.

Proof for mutant 22
-------------------

The classifier zeroes the bits of a correction chunk at and above its count. The only reader of a
token's bits is the packer, which left-aligns them by ``pk_bits << (32 - pk_nbits)`` and so drops
those bits anyway. ``tests/proofs/chunk_mask.ys`` proves with Yosys's SAT solver that the two
alignments agree for every 32-bit word and count (commit 3209878)::

   yosys -s tests/proofs/chunk_mask.ys
   SAT proof finished - no model found: SUCCESS!

With the shift changed to ``31 - nbits`` the same proof fails on bits 0x800000 and count 32. The
sign-off's own proof of this mutant stops undecided after its time limit, so it stays a survivor in
the count.

What was not checked
--------------------

The rule for an encode pass's length is not modelled, and the bench still bounds those passes by the
edge of their last beat. Mutant 15 (``u_core_reset.stage[1]`` stuck at 1) was caught in mutants-2 by
a failing ``reset_ahb`` run but is now counted as hung: that run reaches its watchdog of 300,000
cycles at about the sign-off's time limit. Gate simulation and a whole sign-off run were not run
here. If the gate simulation holds ``scan_mode`` at 0, the test-mode reset trial runs as a
functional reset with stopped clocks and passes in the same way.

Run mutants-4
-------------

The sign-off's mutant check alone, in an ``--out`` folder of its own, first on commit 158e90b and then
on commit 662f8f9, which adds a bench trial (the RTL is unchanged)::

   signoff run signoff/pje.toml --only mutants --out <folder>

Before, in 180 s::

   all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   note: survivor 90 (control): rtl/pje_scan_seq.sv:264: u_scan_seq.pass_start is never reset
   note: survivor 108 (control): rtl/pje_huff_lookup.sv:198: u_huff_lookup.pk_valid is never reset

After, in 139 s::

   all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   note: survivor 22 (all): rtl/pje_classify.sv:236: '6'(i) < chunk_nbits' stuck at 1 ...
   note: survivor 90 (control): rtl/pje_scan_seq.sv:264: u_scan_seq.pass_start is never reset

Mutant 108 is now caught by ``test=reset_core,seed=7``. The same check with the bench and coverage, repeated on
commit 4ec770d after these commits were rebased onto the closing flow, gave the same two counts, 16 of 16
bench items, 99.92% of lines and 98.77% of branches, and the bench figures of run final-2 (18,357 script
cycles, 34,473 pause cycles).

.. list-table::
   :header-rows: 1

   * - Draw
     - mutants-3
     - mutants-4
     - Bar
   * - all modules
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
     - 26 of 30 (85%)
   * - control logic
     - 18 of 20 (90%)
     - 19 of 20 (95%)
     - 14 of 20 (70%)

Both mutants take a register out of the core reset, and neither can show in functional mode. Both
clocks run during such a reset, and the core stays in reset for two ``clk`` edges after ``rst_n``
rises, so each register copies a value from cleared logic before the core runs. In test mode
``scan_mode`` takes ``rst_n`` straight to the registers, so after a reset with both clocks stopped
the register still holds what it held when the clocks stopped. The trial of mutants-3 stopped the
clocks between passes, when both registers are low.

Mutant 108 (``u_huff_lookup.pk_valid``, the valid flag after the code-table read) is observable. A
second trial in ``reset_core`` stops the clocks once 64 bytes of the DC encode pass of scan 0 have
left. A DC scan sends a code every cycle, so a code is then leaving the code-table read. The trial
requires that no further byte leaves, that ``STATUS``, ``BUSY_CYCLES`` and ``FIRST_CODE`` read their
reset values, and that the image and scan that follow come out as in any other run (commit 662f8f9).
With the mutant the packer queues a token at the first capture edge that was never sent, and the next
counting pass never ends::

   reset_core         5.87 s  FAIL
                   [1076035.588 ns] ERROR pass of scan 0 has not ended

The same run passes on the RTL. The mutant was applied by hand to a copy of the RTL under ``build/``
and run with ``tb/run_bench.sh reset_core``. The bench's stream monitors see no ``clk`` edge in such a
reset, so the trial arms the bench's input model again itself.

Mutant 90 (``u_scan_seq.pass_start``) changes no output. A pass start only returns per-pass state to
the values that the reset has already given it. ``tests/proofs/pass_start.ys`` proves this on the
flattened RTL (commit 511330d). It compares two copies in which every register on the core reset
starts from its reset value. Every other register and the SRAM and clock-gate wrappers are cut: what
they drive is an input that both copies share, and what they take is an output that is compared. The
core reset and the hclk side's core-ready reset are inputs too. ``pass_start`` is high in one copy and
low in the other at the first edge after the release. The state after that edge and every output are the same
in both, so the two designs run alike from then on::

   yosys -s tests/proofs/pass_start.ys
   SAT proof finished - no model found: SUCCESS!

The proof takes about 2.5 minutes. It was seen to fail twice. With ``u_huff_lookup.pk_valid`` in place
of ``pass_start``, the packer's write pointer is 1 in one copy and 0 in the other after the edge, and
``code_err`` differs. With the block buffer's ``read_advance`` set to 0 instead of 1 on a pass start (in
a copy of the RTL), ``read_advance`` differs. A first version left ``pass_start`` undriven. Yosys tied it
to x, so the constraints had no solution and the proof passed on both broken inputs. The script now
gives each copy a free value. The sign-off does not count the mutant as proved equivalent, so it
stays a survivor in the count.

The new trial lengthens ``reset_core`` from 363 to 448 us of simulated time, since it loads the image
once more. In repeated runs here ``reset_core`` took 1.3 to 2.3 s before and 1.7 to 2.6 s after, and
the whole bench 21 to 24 s before and 27 s after, with the machine's load changing between runs.

What was not checked in mutants-4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The proof holds for the RTL with the SRAM and clock-gate wrappers as black boxes, and it compares the
next value of a gated register even when its gate is closed, which can only make it stricter. It was
not run on a netlist. The trial was not run in gate simulation, and no whole sign-off was run. The
specification was not changed, because the rule that the trial checks (a reset of 50 ns with both
clocks stopped in test mode clears the block) is already stated.
