Hold repair with the HB delay cells
===================================

Run 11 left the placed cells without spares at 60,322, 22 over the target of
60,300. Its clock tree step's hold repair inserted 1,251 cells, all of them
``BUFx2_ASAP7_75t_R``: the platform's ``*xp*`` pattern in ``DONT_USE_CELLS``
also bars the HB delay cells (``HB1xp67`` to ``HB4xp67``), so a hold miss of
20 ps took a chain of buffers. In the tree's database of run 11, 984 of the
hold buffers stood in chains: 347 alone, 118 chains of two, 119 of three and
11 of four.

This run repeated run 11's clock tree step on run 11's placed database, in a
clone at commit 1b145a2 with one change in ``flow/iqc/cts_repair.tcl``: setup
is repaired first, as before, then the HB cells are freed for the hold repair
alone and barred again. The resizer takes its hold buffer from the least
leaky threshold by delay over area, which was ``HB4xp67_ASAP7_75t_R``.

.. code-block:: text

   run 11, BUFx2 only:
     [INFO RSZ-0046] Found 603 endpoints with hold violations.
         final |       0 |    1251 |            0 |    +0.8% |   6.019 |   0.000 | u_correlator/tag_entry[2][3]$_DFF_P_/SI
     Clock tree: setup WNS -7.2 ps at slow, hold WNS 5.9 ps at fast after repair
   run 12, HB cells free for hold:
     [INFO RSZ-0046] Found 603 endpoints with hold violations.
         final |       8 |     597 |            0 |    +0.5% |   6.013 |   0.000 | u_correlator/tag_last[5]$_DFF_P_/SI
     Clock tree: setup WNS -8.0 ps at slow, hold WNS 5.9 ps at fast after repair
   hold-named cells of run 12's tree database: HB4xp67_ASAP7_75t_R 428, BUFx2_ASAP7_75t_R 8;
     chains: 428 alone, 4 of two

The setup repair before it gave the same figures as run 11's, line for line,
so the step is repeatable from the placed database. The global route step
that followed (its stock repair, which still uses only BUFx2 for hold)
inserted 50 hold buffers against run 11's 87, and ended at the same setup
WNS (-4.2 ps at slow before routing).

The run was stopped in detailed routing, once the clean rebuild of the
release (run 13) had caught up with it: the release build carries the same
change, and the ECO's hold repair now frees the HB cells too. Its figures are
in runs/13_release_1_1.rst.

Not run here: routing, the ECO, sign-off and the project's scripts.
