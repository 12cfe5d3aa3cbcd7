Release 1.1, one clean make signoff
===================================

Run 16 is the rebuild that release 1.1 comes from. A fresh clone of the
project at commit 22805df, with an empty build folder, ran one uninterrupted
``make signoff NUM_CORES=12 PAIR_CORES=12``: the base flow from the RTL, the
ECO's two rounds, the Vt swap, the final report and GDS, the views, the
block's sign-off, the pair's flow and sign-off, ``checks-iqc`` and
``checks-pair``. It took 2 h 02 min (10:52 to 12:54) and ended with
``signoff: every level and script passed``.

The commits after 22805df change run records, documents and one negative
test target (``make vt-swap-negative``), and no file that a stage of the
build reads. The sign-off figures were recorded from this run's reports
(runs/signoff.csv, commit 4c97161), and ``signoff run --release`` ran in the
project's own tree on this run's databases, first for ``iqc``, then for
``iqc_pair``.

The block is the same as run 14's: its final netlist and DEF have the same
checksums, and every log line of the base flow, the ECO and the Vt swap
that carries a figure repeats run 14's, here at 12 threads against 10 and
12. Run 14's swap needed a second start after its hold guard stopped it
(runs/14_release_1_1.rst); this run went through on the guard of c0178e0.
What changed from run 14 is the views (commit 22805df,
runs/15_views_capacitance_range.rst) and the pair's flow, which places and
times against them.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS iqc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iqc_pair: 28 passed; not applicable: lock, frozen, antenna, rebuilt, goals, faults
   checks-iqc: PASS
   checks-pair: PASS
   signoff: every level and script passed
   release, iqc:      SIGNOFF PASS iqc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release, iqc_pair: SIGNOFF PASS iqc_pair: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults

The clone has no copy of the locked limits beside it, so ``lock`` is not
applicable there; the release runs, in the project's tree at commit 74ec0e4,
compared them and passed.

1.0 against 1.1
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (run 09)
     - 1.1 (run 16)
     - Target
   * - Placed cells
     - 61,635
     - 60,071, 59,591 without the 480 spares
     - 60,300 without spares
   * - Cell area
     - 7,773.9 um2
     - 7,727.5 um2
     -
   * - Cells added by the ECO
     - 1,832
     - 256 (230 in the first round, 26 in the second)
     - 400
   * - SLVT share
     - 23.61%
     - 7.60%
     - 25%
   * - Standard-cell leakage, TT / SS
     - 0.193 / 1.278 mW
     - 0.090 / 0.658 mW (-48.5% at SS)
     - 30% below 1.0 at SS
   * - Standard-cell switching, TT / SS
     - 11.461 / 8.815 mW
     - 11.344 / 8.734 mW
     -
   * - Standard-cell internal, TT / SS
     - 18.171 / 15.613 mW
     - 17.479 / 14.534 mW
     -
   * - Macros, internal and leakage, TT and SS
     - 18.156 and 0.773 mW
     - 18.156 and 0.773 mW
     -
   * - Workload power at TT, sign-off
     - 64.8 mW
     - 63.8 mW
     - 64.8 mW
   * - Setup at SS, func / shift
     - +13.3 / +5,268.8 ps
     - +8.0 / +5,128.4 ps
     - +5 ps
   * - Hold at FF, func and shift
     - +6.0 ps
     - +9.1 ps
     - met
   * - Clock insertion / skew at SS
     - 280.0 / 48.3 ps
     - 286.1 / 50.8 ps
     - 350 / 80 ps
   * - Abutment, views against flat, setup
     - +10.0 / +6.5 / +5.1 ps at SS / TT / FF
     - -1.0 / -1.0 / -1.0 ps at SS / TT / FF
     - within 6 ps
   * - Abutment, views against flat, hold
     - not compared
     - +0.9 / +0.9 / +0.8 ps at SS / TT / FF (views optimistic)
     - within 6 ps
   * - Liberty against the flat block, largest
     - 7.4 / 4.5 / 2.8 ps at SS / TT / FF
     - 6.3 / 1.1 / 1.1 ps at SS / TT / FF
     - within 10 ps
   * - ``iqc_pair``, setup / hold
     - +103.6 / +13.2 ps
     - +101.2 / +5.7 ps
     - met

The 1.0 column is run 09's, with its leakage, switching and internal power
from ``make power-split`` on 1.0's database (run 10's record). Both columns
of the split come from the same script on the same workload; this run's
split repeats run 14's to the last digit, as the block is the same.

Excerpts
--------

.. code-block:: text

   ECO first round:  ECO repaired: setup WNS 12.3 ps, TNS 0.0 ps at slow, hold WNS 10.0 ps at fast, 0 slew misses
                     ECO routed: setup WNS 9.6 ps, TNS 0.0 ps at slow, hold WNS -0.4 ps at fast, 0 slew misses
   ECO second round: ECO repaired: setup WNS 12.6 ps, TNS 0.0 ps at slow, hold WNS 10.0 ps at fast, 0 slew misses
                     ECO: 26 cells added, 52 nets changed
                     ECO routed: setup WNS 12.1 ps, TNS 0.0 ps at slow, hold WNS 9.2 ps at fast, 0 slew misses
   VT swap: hold WNS at fast 9.23 ps before the swap, 9.06 ps after
   VT swap: after  SLVT   4563 ( 7.60%), LVT  13380 (22.27%), RVT  42128 (70.13%) of 60071 cells
   VT swap: after  setup WNS 8.0 ps at slow, hold WNS 9.1 ps at fast, 0 slew misses, leakage 0.597 mW at slow
   Timing model: .../iqc_SS_early.lib, 298 pins with a capacitance range, the widest 1.013 fF;
     the model's capacitances within +0.000 fF of their nets' largest
   power_split: corner group           internal  switching    leakage      total
   power_split: TT     std cells         17.479     11.344     0.0897     28.913
   power_split: SS     std cells         14.534      8.734     0.6580     23.925
   power_split: SS     macros *          18.156      0.000     0.7734     18.929

.. code-block:: text

   vt_mix: SLVT on 7.60% of 60071 cells, within 25%
   scan_shift: 16 of 16 chains intact, 4745 of 4745 scan flops on them
   clock_tree: slow func: clk: insertion 286.1 ps, skew 50.8 ps, mean 257.2 ps over 4339 registers
   liberty_timing: slow 5 fF: hold               0 of 276 beyond 10 ps, worst +2.1 ps at din_a_i[5] (flat 152.9 ps, view 154.9 ps)
   liberty_timing: every view within 10 ps of the flat block at 5 fF 0 ps, 1 fF 0 ps, 20 fF 0 ps, 5 fF 30 ps
   spare_map: PASS
   checks-iqc: PASS
   flat_timing: slow func: setup chained  283.4 ps
   flat_timing: fast func: hold  chained   72.8 ps
   flat_timing: fast shift: hold  worst      5.7 ps, 0 endpoints negative, from lower_din_b_q[13] to u_lower/sample_b_q[13]$_DFF_P_/D
   abutment: slow     setup       283.5 ps      283.4 ps   -1.0 ps at u_lower/north_bf_weight[65]
   abutment: slow     hold        158.6 ps      158.5 ps   +0.9 ps at u_lower/north_bf_weight[65]
   abutment: typical  hold        106.8 ps      106.9 ps   +0.9 ps at u_lower/north_bf_weight[65]
   abutment: fast     hold         72.8 ps       72.8 ps   +0.8 ps at u_lower/north_bf_weight[65]
   abutment: PASS
   checks-pair: PASS

The pair's terms on this run (``make pair-terms``, ``make pair-insertion``):
clock tree of the pair 72.3 / 56.8 / 48.1 ps at SS / TT / FF (run 14: 72.6 /
57.2 / 48.5), port paths and the block's insertion as in run 14. The pair's
budget table was not written again (README, release 1.1).

Negative tests
--------------

``make checks-negative`` ran from the project's tree (commit 74ec0e4, which
adds ``vt-swap-negative``) on this run's databases and views, into a folder
of its own, and exited 0. Each test passed only because its check failed
for the planted reason:

.. code-block:: text

   check-scan-shift-negative, check-four-state-negative, check-vt-mix-negative,
   check-clock-tree-negative, check-liberty-timing-negative,
   check-liberty-timing-load-negative, check-liberty-timing-order-negative,
   check-flat-timing-negative, check-flat-timing-row-negative,
   check-pin-alignment-negative, check-abutment-negative, worst-paths-negative,
   check-spares-negative, vt-swap-negative: PASS, the check failed as planted
   vt-swap-negative: VT swap: hold WNS fell from -10.77 to -10.94 ps at fast

``vt-swap-negative`` gives the swap 20 ps more hold uncertainty than the
flow's constraints, so hold at fast starts below zero; the swap then took
0.17 ps of hold, as in the build, and its guard stopped the stage.

Layout and spares
-----------------

.. image:: 16_release_1_1.png
   :width: 480

The spare map (``make check-spares SPARE_MAP_PNG=...``): 39 clusters, 480
cells, the furthest row point 16.3 um from a cluster.

.. code-block:: text

   AOI22x1 39, BUFx8 39, INVx1 39, INVx2 39, NAND2x1 39, NOR2x1 39, OAI22x1 39,
   SDFHx1 90 (78 on clk, 12 on pclk), TIELOx1 39, XNOR2x1 39, XOR2x1 39

.. image:: 16_spare_map.png
   :width: 480

Not run on these databases: ``make handoff``.

Worst paths
-----------

.. include:: 16_worst_paths.rst
