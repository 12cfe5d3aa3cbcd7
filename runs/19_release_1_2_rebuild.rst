Release 1.2 as it stands, one clean make signoff
=================================================

Run 19 is the first uninterrupted ``make signoff`` of release 1.2. A fresh
clone of the project at commit db0a968, with an empty build folder, ran
``make signoff NUM_CORES=12 PAIR_CORES=12`` alone on the machine: the 1.1
base flow from the RTL, its ECO rounds, Vt swap, views and sign-off, then
the change of ``iqc_eco1`` (patched sources, synthesis, taps, the change on
the spares, the route of the changed nets, GDS, views) and its sign-off, the
pair's flow on those views and its sign-off, and ``checks-iqc``,
``checks-eco1`` and ``checks-pair``. It took 3 h 30 min (12:26 to 15:56)
and exited 0.

Commit db0a968 differs from run 18's flow only in tb/pending, whose row for
``iqc_eco1`` now names the two slew items at SS instead of the whole
``electrical`` check. The commits after it change documents and run records
only.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS iqc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN iqc_eco1 (not signed off): 28 passed; open: electrical; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF OPEN iqc_pair (not signed off): 27 passed; open: levels; not applicable: lock, frozen, antenna, rebuilt, goals, faults
   checks-iqc: PASS
   checks-eco1: PASS
   checks-pair: PASS
   signoff: every level and script passed

The clone has no copy of the locked limits beside it, so ``lock`` is not
applicable there; ``signoff lock`` in the project's tree passes (44 locked
files, no pending row off the locked list).

``iqc_eco1`` and ``iqc_pair`` are **not signed off**. The target's last line
reads that every level passed because SIGNOFF OPEN exits 0; the verdict
lines above are what the run gave.

Open items of ``iqc_eco1``
--------------------------

With the narrowed row, only the two items that it names are open, and
every other item of ``electrical`` passes:

.. code-block:: text

   open  slew/func/SS   2 pins over; worst u_apb/_3911_/A1 0.3211 ns (at most 0.32), u_apb/_3839_/A1 0.3211 ns
   open  slew/shift/SS  2 pins over; worst u_apb/_3911_/A1 0.3211 ns (at most 0.32), u_apb/_3839_/A1 0.3211 ns
   pass  slew/func/TT, slew/shift/TT    worst 0.2884 ns
   pass  slew/func/FF, slew/shift/FF    worst 0.2961 ns
   pass  capacitance at SS, TT and FF in both modes, worst 8.844 fF (at most 23.04)
   pass  port_buffers   0 ports meet logic with no buffer or pad between

In the project's tree, with the locked limits beside it, the same layout
gave (``signoff run signoff/iqc_eco1.toml --out build/signoff_r19_tree``)
the same two open items and ``lock`` passing:

.. code-block:: text

   SIGNOFF OPEN iqc_eco1 (not signed off): 29 passed; open: electrical; not applicable: antenna, rebuilt, levels, faults

``iqc_pair`` is open on ``levels`` only, as its row says: the block's
report reads OPEN.

The same results as run 18
--------------------------

The route of the changed nets gave what run 18 gave: 117 changed nets,
0 router violations, the same 28 nets moved by the router, and the
project's rule check passing. The figures of ``iqc`` and ``iqc_eco1``
below equal those in runs/signoff.csv (run 16's block and run 18's change),
which stays as it is, and sign-off's ``record`` check passes at each level.
The pair's setup and hold equal run 18's; its rows in runs/signoff.csv are
release 1.1's (run 16).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``iqc``
     - ``iqc_eco1``
     - ``iqc_pair``
   * - Setup at SS
     - +8.0 ps
     - +7.8 ps
     - +98.9 ps
   * - Hold at FF
     - +9.1 ps
     - +9.1 ps
     - +4.1 ps
   * - Workload power at TT
     - 63.84 mW
     - 63.85 mW
     - 128.23 mW
   * - Wire
     - 254,282 um
     - 256,790 um
     - 10,611 um (the pair's own)
   * - Cell area
     - 7,727.5 um2
     - 7,727.5 um2
     -

``checks-pair`` on the ``iqc_eco1`` views: flat chained setup +283.6 ps at
SS and hold +72.5 ps at FF; the views within -1.0 ps (setup) and +0.9 /
+0.9 / +0.8 ps (hold at SS / TT / FF) of flat; 155 of 155 pins aligned.
``checks-eco1``: scan shift, four-state (RTL and netlist), Vt mix (SLVT
7.60% of 60,071 cells), clock tree, Liberty against flat, spare use (76
spares) and the views' comparison with 1.1's, all passing.

Checksums of this run's databases, for the next rebuild to compare:

.. code-block:: text

   57e4f1094b79123d4497fbac0d86df58  build/iqc/results/asap7/iqc/eco/6_final.v
   07bbbee92092faf31b51548f892bb04d  build/iqc/results/asap7/iqc/eco/6_final.def
   f648827876ca23ab05a7d244cbbb8b4a  build/eco1/flow/results/asap7/iqc/final/6_final.def

The changed nets over the layout (``make eco1-picture`` on this run's
database):

.. image:: 19_changed_nets.png
   :width: 480

Not run
-------

- ``signoff run --release`` on ``iqc_eco1`` and ``iqc_pair``: both read
  OPEN, and the release bars allow nothing open.
- No attempt at the slew miss; the layout is run 18's.
