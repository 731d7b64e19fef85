OUT_STALL verification record
=============================

The change to ``STATUS`` bit 23 stands as three patches in ``eco/``, which ``make eco_source`` applies to a copy
under ``build/eco/src``. Main's ``rtl/``, ``tb/``, ``model/`` and ``tests/`` stay as release 1.4 has them.

Tests added
-----------

.. list-table::
   :header-rows: 1

   * - Test
     - Covers
   * - top-level bench, every read of ``STATUS``
     - bit 23 judged against the edges at which the bench itself saw ``m_axis_tvalid`` high and ``m_axis_tready``
       low since the last clear; a read whose window holds the setting edge may read either value, and the
       bench counts those
   * - top-level bench, ``test_out_stall`` in the encode pass of a Y AC first scan
     - 0 before the pass; one held cycle; 40 held cycles read while held; writes of 0 to bit 23; a clear of
       ``CMD_ERR`` alone and of bit 23 alone; both cleared by one write; 12 reads with the setting edge in
       their window; a clear while the output is held, with the hold ending 0 to 9 edges after the write's
       data phase
   * - top-level bench, every scan of the workload
     - bit 23 after each encode pass against the bench's count, set under back-pressure and 0 with none
   * - top-level bench, core and AHB resets
     - a core reset with the output held clears the bit; the AHB reset trials leave it set
   * - ``tb/unit/pje_regs_tb.sv`` (new)
     - the register file alone, edge by edge: a hold at the clearing edge wins, one edge before is cleared,
       one edge after sets it again; writes of 0 and writes to another word leave it; handshakes with no hold
       leave it clear; the core reset during a hold; the read path; 4,000 random edges against the rule, from
       seeds 1 to 3
   * - model, ``test_out_stall_register``
     - the same edge rules in the model's ``OutStall``

Runs
----

On the patched copy of commit 02cc55e's sources with the three patches (trial eco-t1):

======================================================== ========================================
Command                                                  Result
======================================================== ========================================
``make eco_test``                                        model tests, cases, decode and 9 unit benches pass
``make eco_bench``                                       12 of 12 runs pass (26.3 s)
bench with the model and bench patches, without RTL's    11 of 12 runs fail ("OUT_STALL not set")
``signoff run signoff/pje_eco.toml --only ...`` (trial)  bench, coverage 3 of 3, gatesim 24 of 24, mutants 2 of 2
======================================================== ========================================

The sign-off's mutant draw (50 mutants) drew none in the new logic, so six hand-made mutants of the new
register were run against both benches:

=========================== ============================================ ================== ==============
Mutant                      Change                                       Top-level bench    Unit bench
=========================== ============================================ ================== ==============
``clear_wins``              a clear wins over an event in the same cycle 0 of 12 fail       fails (438)
``no_clear``                a write never clears the bit                 8 of 12 fail       fails (2,349)
``any_write_clears``        any ``STATUS`` write clears it               2 of 12 fail       fails (1,620)
``valid_only``              set on ``m_axis_tvalid`` alone               3 of 12 fail       fails (1,840)
``not_sticky``              the bit follows the stall, not sticky        11 of 12 fail      fails (7,756)
``wrong_bit``               bit 23 reads 0                               11 of 12 fail      fails (32)
=========================== ============================================ ================== ==============

``clear_wins`` survived the top-level bench, which cannot tell the edge at which the core performs a write
that crosses from ``hclk`` and may not reach inside the block, so the unit bench was written for it. The
design was not changed.

Not run
-------

The top-level bench judges no read whose window holds the setting edge, by construction, and the exact edge
of a clear is covered by the unit bench alone.
