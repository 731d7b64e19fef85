RTL comparison without the retimed entry
========================================

Sign-off's RTL comparison pairs each register of the final netlist with one of the RTL and proves that
their next states agree from matching start states. Until commit ff7c06b the configuration listed the
block buffer, the classifier and the correction buffer under ``[[retimed]]``, so that the registers they
feed rested on random runs. Nothing in the flow moves registers. The entry covered a pairing fault in
the classifier, which is now fixed in the RTL.

Failure
-------

Run rtlcmp-1 (``build/rtlcmp/run1``) used a copy of the configuration without the entry. It compared the
reference layout of commit deb0845 with the RTL of commit d3b4a03, which is the same, and took a fresh
synthesis of d3b4a03 as the synthesized netlist::

   FAIL  rtl          5 of 6 items passed, 72 s
           fail registers: 1980 of 6459 registers' next states differ from the RTL: u_block_buf.block_comp[0], ...

The list of points held 1,980 failing and 5 undecided registers. Most of them are loaded through clock
gates (704 bits of ``block_data``, 416 each of ``s_data`` and ``h_data``, 63 of ``append_vector``), but
plain registers such as ``u_block_buf.x_valid``, ``u_eob_corr.eob_run`` and ``u_classify.window`` failed
too. Every failing register depends on the classifier's next-state logic through ``block_done``,
``block_end`` or ``eob_take``, while registers that do not, such as ``t_data``, ``block_packed`` and the
correction buffer's words, passed.

Counterexample
--------------

The comparison was repeated outside sign-off as a one-cycle miter in Yosys. Each register of the
synthesized netlist and of the RTL became a state input and a next-state output, a clock-gated register
took its old value unless the gate's enable was high, and the macros' pins became ports. The RTL was read
twice, once with ``read_slang`` and ``proc`` alone and once with the comparison's own written read script.
With registers paired by element, ``u_classify.window`` was proved equal on both readings. With the
four window-flag copies paired by the names the reader gives them, the proof failed.

The reader flattens the unpacked array ``window_copy [4]`` into a 4-bit vector with element 0 at bit 3,
and names the bits by that vector. Synthesis names the flip-flops by element. A module of four identical
copies read the same way shows it::

   assign y[0] = copy[3] & sel[0];
   assign y[1] = copy[2] & sel[1];

The copies' next states are the same function, so the name was the only thing that could pair them, and
it paired them in reverse. The counterexample below compares the RTL with itself under the two pairings.
The element pairing was proved equal to the netlist for this register.

.. list-table:: Start state and next state of ``u_classify.window``
   :header-rows: 1

   * - Signal
     - Netlist, by element
     - RTL, by the reader's names
   * - Block register valid, AC refinement scan
     - yes
     - yes
   * - ``window``, ``window_fresh``
     - 0, 1
     - 0, 1
   * - ``window_copy[0]`` to ``[3]``
     - 0, 0, 1, 1
     - 0, 0, 1, 1
   * - Positions read from the upper half
     - 16 to 31
     - 0 to 15
   * - Pending newly nonzero positions
     - 21 to 25
     - 26
   * - ``window_done``
     - 0
     - 1
   * - Next ``window``
     - 0
     - 1

The two sides pick different symbols from there on, and so the window, the pending and unsent masks, the
token and ``block_done`` differ. ``block_done`` loads the block buffer's queue and block register, and
``block_end`` and ``eob_take`` load the correction buffer. This accounts for all 1,980 registers.

Commit 8c11f6f fixed the same fault in the run-base copies, and the window-flag copies were the last
unpacked array of identical registers in the RTL. The predictor array passed. Its flat names in the reader
(``predictor[5]``) match no name in the netlist (``predictor[0][5]``), so no wrong name pairs them.

Fix and result
--------------

Commit 2c3f106 declares ``window_copy`` as ``logic [3:0]``, which both sides name alike. Commit ff7c06b
removes the ``[[retimed]]`` entry.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (rtlcmp-1)
     - After
   * - Registers failing the RTL comparison, no retimed entry
     - 1,980 of 6,459
     - 0 of 6,459 (rtlcmp-2, rtlcmp-3, rtlcmp-4)
   * - Cells after synthesis
     - 33,140
     - 33,003
   * - Area after synthesis (um2)
     - 2,807,464
     - 2,807,191
   * - Slack estimated by synthesis, ``clk`` (ns)
     - 0.03
     - 0.02
   * - Cells in the final layout
     - 47,058 (reference layout, deb0845)
     - 47,627 (rtlcmp-layout)
   * - Final WNS, ``clk`` (ns)
     - 0.750 (reference layout, deb0845)
     - 0.681 (rtlcmp-layout)

The two layouts were also made by different revisions of the flow, so the layout figures do not measure
this change alone.

The runs after the fix:

- rtlcmp-2 (``build/rtlcmp/run2``) compared the reference layout with the fixed RTL, without the entry.
  The RTL comparison passed, with all 6,459 registers' next states, clocks and resets proved.
- rtlcmp-3 (``build/rtlcmp/run3``) ran the committed configuration with ``--only design,bench,coverage,rtl``
  on the layout then in ``build/pje``, made before this change. Bench, coverage and the RTL comparison
  passed.
- rtlcmp-layout (``build/rtlcmp/head/build/pje2``) is the flow of commit ff7c06b to the final layout, with
  4 threads, in 2 minutes 14 seconds. It has 47,627 cells and no routing rule violations after fill.
- rtlcmp-4 (``build/rtlcmp/run4``) ran ``--only rtl,equiv`` on rtlcmp-layout. Both passed.

The equivalence check of the new synthesis (``make equivalence_synth``) found the netlist equivalent to the
RTL. The unit benches, the model tests and the top bench passed on the fixed RTL, and the bench printed
the same figures as the third sign-off run (``script_cycles 18357``, ``pause_cycles 34473``).

Not checked
-----------

- In rtlcmp-3 the design check failed on ``bench/inside`` because of the two ``bind`` statements on the
  SRAM macros that commit 8484db8 added to the top bench. This change did not cause that failure.
- Mutants and gate-level simulation were not run on the fixed RTL.
- The miter scripts stayed in the build folder and are not committed. Their proofs covered single
  registers (``window``, ``x_valid``, ``tok_bits[5]``, ``h_data[100]``, ``eob_run[3]``). A proof over every
  register at once was stopped unfinished after 35 minutes, and the sign-off runs above cover that
  instead.
