Flow defaults
=============

The fitted layer RC and the stage margins became the flow's defaults in ``flow/tech/defaults``, and the
technology set-up now takes a block's own files in their place. Two runs checked the change. The set-up
was built before and after to show that the numbers are unchanged, and the new refit target was run on
the reference layout.

Set-up before and after
-----------------------

The set-up of commit d3b4a03, taken from the repository into a folder of its own, and the set-up of this
change, built both directly and with ``make tech BUILD=build/defaults_h/make_after``, were compared file by
file. Of the 21 files, 19 were equal byte for byte. ``layer_rc.tcl`` differed in its comment head alone,
and its ``set_layer_rc`` and ``set_wire_rc`` lines were equal. ``margins.tcl`` now sets the generic names
and repeats the earlier ones, and sourcing both files gave::

   compare_margins: pje_cts_margin 0.20 before and after
   compare_margins: pje_place_margin 0.40 before and after

The stages hash the content of the set-up, so the next run of the flow starts again from synthesis, with
the same estimation RC and margins. To see that, the flow of commit d3b4a03 and of this change, each from
a clean export, ran through the clock tree stage (``make cts THREADS=4 BUILD=out``). ``1_synth.v``,
``2_floorplan.def``, ``3_place.def`` and ``5_cts.def`` were equal byte for byte, and both read the margins
as 0.40 ns from the floorplan to detailed placement and 0.20 ns at the clock tree::

   flow: constraints constraints/func.sdc, cts margin 0.20 ns
   flow: clk   WNS    0.446 ns  TNS      0.000 ns  failing endpoints 0  goal 0.000 met

The checks of the set-up were seen to fail on bad block files. A margin of -0.1 ns, a file without
``flow_cts_margin``, a file that sets ``flow_routed_margin``, a fit line with an unknown option and a
missing block folder each stopped it with exit status 1. ``make refit_rc`` on a run folder without
``final.odb`` stopped with::

   wire_correlation: cannot read build/defaults_h/empty_run/final.odb
   make: no complete placement estimate in build/defaults_h/empty_run/refit_rc

refit-1
-------

``make refit_rc`` ran on a copy of ``final.odb``, ``final.def`` and ``views/pje_top_typ.spef`` of the
reference layout (commit deb0845, the layout of measures-4 and signoff-3), with the set-up of commit
d3b4a03, which equals the one that built it::

   make refit_rc RUN_DIR=build/defaults_h/ref_pje TECH_DIR=build/defaults_h/tech_before RUN_COMMIT=deb0845 \
       RC_FIT=build/defaults_h/refit/layer_rc_fit.tcl THREADS=4

It took 30 s. The placement estimate it wrote was byte for byte the one of measures-4. The fit used 3,811
nets of 200 um or more, and printed::

   layer    length_um  nets  C now: ratio, in 10%   C fit: ratio, in 10%   R now: ratio, in 10%   R fit: ratio, in 10%
   Metal2       66572     7  0.743,   0%            0.916,  71%            1.001, 100%            1.001, 100%
   Metal3      463483   210  0.944,  43%            0.993,  42%            1.000, 100%            1.000, 100%
   Metal4      316073   168  1.049,  46%            1.062,  45%            1.000, 100%            1.000, 100%
   Metal5      865576   768  1.010,  28%            1.041,  30%            1.000, 100%            1.000, 100%
   fit_rc: the placement estimate's median extracted over estimated C is 0.957, R 0.934

R is in ohm per um and C in fF per um, nominal.

.. list-table::
   :header-rows: 1

   * - Value
     - Default (route-1)
     - refit-1
     - Change
   * - Metal2 C
     - 0.1866
     - 0.1508
     - -19.2%
   * - Metal3 C
     - 0.1794
     - 0.1713
     - -4.5%
   * - Metal4 C
     - 0.1232
     - 0.1231
     - -0.1%
   * - Metal5 C
     - 0.1559
     - 0.1515
     - -2.8%
   * - Metal2 to Metal5 R
     - 0.436 to 0.439
     - 0.437 to 0.439
     - 0.2% at most
   * - placement R, across and upright
     - 1.027, 1.460
     - 0.959, 1.363
     - -6.6%
   * - placement C, across and upright
     - 0.1684, 0.2103
     - 0.1610, 0.2012
     - -4.3%

The refit did not reproduce the defaults, so they were kept. Metal2 rests on 7 nets. Metal3 to Metal5
moved by 4.5% at most and the placement values by 4.3 to 6.6%, somewhat more than the under 4% and 4.5%
of the earlier checks of the fit. With the defaults the placement estimate reads 4.5% high in C and 7% high in R,
which errs on the safe side for slack. The refit's file, with its head naming the run and commit, was
also taken by the set-up as a block's own fit, and gave ``layer_rc.tcl`` the refit values times 1.12.

Not checked
-----------

No flow was run with the refit values, so their effect on slack and on the correlation figures is not
known. The stage margins were not measured again. Their need on measures-4 is taken from that run's log.
