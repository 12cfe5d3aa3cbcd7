Release 1.1
===========

Run 14 is the rebuild that release 1.1 comes from. A fresh clone at commit
39c2dcf, with an empty build folder, ran ``make views NUM_CORES=10``: the
base flow from the RTL, the ECO's two rounds, the Vt swap, the final report
and GDS, and the views. The Vt swap stopped its stage on its own guard (hold
WNS at fast fell from 9.23 to 9.06 ps, against 0.05 ps allowed; see
flow/iqc/vt_swap.tcl). Commit c0178e0 changed only that guard, the clone was
brought to it, and ``make views NUM_CORES=12`` went on: make ran the swap,
the final report, the GDS and the views again, and no earlier stage, as the
stamps of the ECO's and the base flow's scripts were unchanged. Between
39c2dcf and c0178e0 only flow/iqc/vt_swap.tcl and the run records differ, so
every stage read the files of c0178e0. The base flow and the ECO's first
round gave the same log lines as run 13's, built at 8 threads against 10.

The steps of ``make signoff`` after ``make views`` followed in the same
clone: the block's sign-off beside the pair's flow, then the pair's sign-off
beside ``checks-iqc``, then ``checks-pair``. The sign-off figures were
recorded (runs/signoff.csv, commits 0e043a2 and b0577fe), and ``signoff run
--release`` ran in the project's own tree on these databases, first for
``iqc``, then for ``iqc_pair``.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS iqc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iqc_pair: 28 passed; not applicable: lock, frozen, antenna, rebuilt, goals, faults
   checks-iqc: PASS
   checks-pair: PASS
   release, iqc:      SIGNOFF PASS iqc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release, iqc_pair: SIGNOFF PASS iqc_pair: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults

The clone has no copy of the locked limits beside it, so ``lock`` is not
applicable there; the release runs compared them and passed.

1.0 against 1.1
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (run 09)
     - 1.1 (run 14)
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
     - +1.5 / +1.3 / +1.1 ps at SS / TT / FF
     - within 6 ps
   * - Abutment, views against flat, hold
     - not compared
     - -7.1 / -4.7 / -2.9 ps at SS / TT / FF (views pessimistic)
     - within 6 ps
   * - ``iqc_pair``, setup / hold
     - +103.6 / +13.2 ps
     - +101.2 / +4.9 ps
     - met

The 1.0 column is run 09's, with its leakage, switching and internal power
from ``make power-split`` on 1.0's database (run 10's record). Both columns
of the split come from the same script on the same workload.

Excerpts
--------

.. code-block:: text

   clock tree step: [INFO RSZ-0032] Inserted 597 hold buffers.
   ECO first round:  ECO: clkbuf_4_15__f_u_capture/gated_clock BUFx8_ASAP7_75t_L upsized to BUFx16f_ASAP7_75t_L and moved 61.9 um to its 9 sinks
                     ECO repaired: setup WNS 12.3 ps, TNS 0.0 ps at slow, hold WNS 10.0 ps at fast, 0 slew misses
                     ECO: 230 cells added, 467 nets changed
                     ECO routed: setup WNS 9.6 ps, TNS 0.0 ps at slow, hold WNS -0.4 ps at fast, 0 slew misses
   ECO second round: ECO extracted: setup WNS 9.6 ps, TNS 0.0 ps at slow, hold WNS -0.4 ps at fast, 0 slew misses
                     ECO repaired: setup WNS 12.6 ps, TNS 0.0 ps at slow, hold WNS 10.0 ps at fast, 0 slew misses
                     ECO: 26 cells added, 52 nets changed
                     ECO routed: setup WNS 12.1 ps, TNS 0.0 ps at slow, hold WNS 9.2 ps at fast, 0 slew misses
   VT swap: hold WNS at fast 9.23 ps before the swap, 9.06 ps after
   VT swap: after  SLVT   4563 ( 7.60%), LVT  13380 (22.27%), RVT  42128 (70.13%) of 60071 cells
   VT swap: after  setup WNS 8.0 ps at slow, hold WNS 9.1 ps at fast, 0 slew misses, leakage 0.597 mW at slow
   power_split: corner group           internal  switching    leakage      total
   power_split: TT     std cells         17.479     11.344     0.0897     28.913
   power_split: SS     std cells         14.534      8.734     0.6580     23.925
   power_split: SS     macros *          18.156      0.000     0.7734     18.929

.. code-block:: text

   vt_mix: SLVT on 7.60% of 60071 cells, within 25%
   scan_shift: 16 of 16 chains intact, 4745 of 4745 scan flops on them
   clock_tree: slow func: clk: insertion 286.1 ps, skew 50.8 ps, mean 257.2 ps over 4339 registers
   liberty_timing: every view within 10 ps of the flat block at 5 fF 0 ps, 1 fF 0 ps, 20 fF 0 ps, 5 fF 30 ps
   spare_map: PASS
   checks-iqc: PASS
   flat_timing: slow func: setup chained  283.4 ps
   flat_timing: fast func: hold  chained   72.8 ps
   flat_timing: fast shift: hold  worst      5.7 ps, 0 endpoints negative, from lower_din_b_q[13] to u_lower/sample_b_q[13]$_DFF_P_/D
   abutment: slow     setup       284.8 ps      283.4 ps   +1.5 ps at u_lower/north_bf_weight[12]
   abutment: slow     hold        151.5 ps      158.5 ps   -7.1 ps at u_lower/north_bf_weight[81]
   abutment: typical  hold        104.6 ps      106.9 ps   -4.7 ps at u_lower/north_bf_weight[69]
   abutment: fast     hold         72.2 ps       72.8 ps   -2.9 ps at u_lower/north_bf_weight[69]
   abutment: PASS
   checks-pair: PASS

Layout and spares
-----------------

.. image:: 14_release_1_1.png
   :width: 480

The spare map (``make check-spares SPARE_MAP_PNG=...``): 39 clusters, 480
cells, the furthest row point 16.3 um from a cluster.

.. code-block:: text

   AOI22x1 39, BUFx8 39, INVx1 39, INVx2 39, NAND2x1 39, NOR2x1 39, OAI22x1 39,
   SDFHx1 90 (78 on clk, 12 on pclk), TIELOx1 39, XNOR2x1 39, XOR2x1 39

.. image:: 14_spare_map.png
   :width: 480

Not run on these databases: ``checks-negative`` and ``make handoff``.

Worst paths
-----------

.. include:: 14_worst_paths.rst
