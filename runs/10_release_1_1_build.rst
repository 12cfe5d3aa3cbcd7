First build of release 1.1
==========================

This run rebuilt ``iqc`` from the RTL with the 1.1 changes: spare clusters
after global placement, the ECO's hold repair on the routed extraction, the Vt
swap by slack after the ECO, and views measured over clock slew, data slew
and load. The block reached SIGNOFF PASS. The pair failed setup on
``presetn`` by 32.2 ps, because the Vt swap had slowed the block's reset
tree, so release 1.1 was not made from this build (run 11).

The base flow (synthesis to ``make finish``) ran in a fresh clone at commit
32605ae on 6 threads. The clone was then brought to later commits, which
change the ECO, the Vt swap, the views and the pair's table but no input of
the base flow, and ``make signoff NUM_CORES=12`` continued from the ECO. Three
ECO rounds stopped or failed sign-off on the way, each fixed by a commit:

- 87019be and 8713eb6: the ECO stopped with EST-0104 (inconsistent parasitics
  state) at its first repair, after moving a clock buffer of the capture tree
  61.9 um to its 9 sinks. The buffer now moves before the resizer watches the
  block (5c155f2).
- 5c155f2: sign-off failed ``grid``, ``ir``, ``lvs``, ``drc`` and
  ``routing``. global_connect passes over dont_touch cells, so the 390 spare
  gates and tie cells had no supply connection, and the Vt swap wrote the
  database after the ECO's extraction, which drops the router's patches (5
  M2 shapes missing from the GDS, 3,553 corner-spacing markers). The ECO now
  releases the spares while it connects the supplies, and the swap runs in a
  session of its own on the database written before the extraction
  (6ec6feb).
- 6ec6feb: SIGNOFF PASS for ``iqc``. The pair, at e2f7d03 with the table's
  insertion terms taken from this block, failed setup from ``presetn``.

.. image:: 10_release_1_1.png
   :width: 240

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS iqc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL iqc_pair (not signed off): 26 passed; failed: slack, record; not applicable: lock, frozen, antenna, rebuilt, goals, faults
           fail setup/func/SS: -0.032218 ns (at least 0), presetn to u_upper/presetn; 2 of 556 endpoints miss
           fail cell_area_um2: 64.21, recorded as 61.236 (within 1.22)
           fail setup_slack_ns: -0.032218, recorded as 0.10355 (within 0.0178)
   vt_mix: SLVT on 6.73% of 60802 cells, within 25%
   scan_shift: 16 of 16 chains intact, 4745 of 4745 scan flops on them
   four_state: PASS
   clock_tree: slow func: clk: insertion 290.0 ps, skew 55.0 ps, mean 257.5 ps over 4339 registers
   clock_tree: typical func: clk: insertion 221.2 ps, skew 42.6 ps, mean 196.3 ps over 4339 registers
   clock_tree: fast func: clk: insertion 186.6 ps, skew 41.2 ps, mean 160.8 ps over 4339 registers
   spare_map: 480 in 39 clusters, furthest row point 16.3 um from a cluster centre against 20.0 um

The project's scripts were stopped after ``check-clock-tree``, once the pair
had failed, so ``check-liberty-timing``, ``check-spares`` (run by hand, above),
``checks-pair`` and the negative tests are not part of this run, apart from
the abutment check below.

The pair's failing path runs from ``presetn`` through the pair's port
buffers (58.5 ps) to ``u_upper/presetn``, whose setup arc in the view is
862.7 ps against the 889 ps bound. In 1.0 the same arc was 575 ps. The resets
have no port budget in the block: they are bounded to one ``clk`` period from
its pins, and the pair bounds them from its own ports. The Vt swap saw slack
on the ``presetn`` tree and slowed it to its 8 ps floor, so no margin was left
for the pair's port path. The swap now leaves the fan-out of ``rst_n`` and
``presetn`` alone (4c7dcea).

1.0 against 1.1
---------------

Power figures by component come from ``make power-split`` on the bench's
workload, a gate-level run of each release's own netlist, with the same
script at TT and SS. The macros have a typical Liberty only, so their
figures are the same at both corners.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (run 09)
     - 1.1 build (run 10)
     - Target
   * - Placed cells
     - 61,635
     - 60,802, 60,322 without the 480 spares
     - 60,300 without spares
   * - Cell area
     - 7,773.9 um2
     - 7,756.3 um2
     -
   * - Cells added by the ECO
     - 1,832
     - 299
     - 400
   * - SLVT share
     - 23.61%
     - 6.73%
     - 25%
   * - Standard-cell leakage, TT / SS
     - 0.193 / 1.278 mW
     - 0.083 / 0.616 mW (-51.8% at SS)
     - 30% below 1.0 at SS
   * - Standard-cell switching, TT / SS
     - 11.461 / 8.815 mW
     - 11.357 / 8.743 mW
     -
   * - Standard-cell internal, TT / SS
     - 18.171 / 15.613 mW
     - 17.618 / 14.643 mW
     -
   * - Macros, internal and leakage, TT and SS
     - 18.156 and 0.773 mW
     - 18.156 and 0.773 mW
     -
   * - Workload power at TT, sign-off
     - 64.8 mW
     - 64.0 mW
     - 64.8 mW
   * - Setup at SS, func / shift
     - +13.3 / +5268.8 ps
     - +8.1 / +5061.5 ps
     - +5 ps
   * - Hold at FF, func and shift
     - +6.0 ps
     - +2.2 ps
     - met
   * - Abutment, views against flat, setup (limit 10 ps)
     - +10.0 / +6.5 / +5.1 ps at SS / TT / FF
     - +1.5 / +1.3 / +1.1 ps at SS / TT / FF
     - within 6 ps
   * - Abutment, views against flat, hold
     - -4.1 / -2.4 / -1.1 ps
     - -8.1 / -5.2 / -3.3 ps (views pessimistic)
     - within 6 ps

Two targets are missed in this build. Placed cells without spares are 22
over 60,300: the spares changed the clock tree builder's clustering, and its
hold repair inserted 1,251 buffers against 1,059 in 1.0. Hold at FF is met
but thin: the ECO repaired to 10 ps on the global-route estimate and the
routed extraction gave 2.2 ps, on scan links of ``u_capture`` whose only
stage is the launching flop. The repair's loss after routing was 7.8 ps here
against 6.75 ps measured on 1.0, and every signal net is still routed again.

The views' setup now follows flat timing within 1.5 ps, with 8.5 ps of
margin to the check's limit. Their hold reads up to 8.1 ps pessimistic at SS,
outside the 6 ps target on the safe side, because the hold tables keep an
ideal data edge (the integration notes give the reason). The abutment check
ran on this build's views, netlists and parasitics after the pair's sign-off:

.. code-block:: text

   abutment: slow     setup       334.6 ps      333.2 ps   +1.5 ps at u_lower/north_bf_weight[116]
   abutment: slow     hold        148.2 ps      153.5 ps   -8.1 ps at u_lower/north_bf_weight[57]
   abutment: typical  setup       482.1 ps      480.9 ps   +1.3 ps at u_lower/north_bf_weight[125]
   abutment: fast     setup       564.2 ps      563.3 ps   +1.1 ps at u_lower/north_bf_weight[119]
   abutment: slow arrival at u_upper/south_*, models - flat: -0.0 to +1.2 ps, the largest +1.2 ps at south_bf_weight[65] fall, 0 over 10 ps
   abutment: PASS

ECO and Vt swap
---------------

.. code-block:: text

   ECO start: setup WNS 15.1 ps, TNS 0.0 ps at slow, hold WNS -8.0 ps at fast, 46 slew misses
   ECO repaired: setup WNS 15.1 ps, TNS 0.0 ps at slow, hold WNS 10.0 ps at fast, 0 slew misses
   ECO: 299 cells added, 597 nets changed
   ECO: supplies connected, 390 dont_touch cells among them
   ECO routed: setup WNS 14.0 ps, TNS 0.0 ps at slow, hold WNS 2.2 ps at fast, 0 slew misses
   VT swap: before SLVT  15164 (24.94%), LVT  11852 (19.49%), RVT  33786 (55.57%) of 60802 cells
   VT swap: after  SLVT   4095 ( 6.73%), LVT  13371 (21.99%), RVT  43336 (71.27%) of 60802 cells
   VT swap: after  setup WNS 8.1 ps at slow, hold WNS 2.2 ps at fast, 0 slew misses, leakage 0.569 mW at slow
   VT swap: 20619 swaps kept, 5892 reverted, in 285 s

Spare cells
-----------

39 clusters, 480 cells: 39 each of TIELOx1, INVx1, INVx2, NAND2x1, NOR2x1,
AOI22x1, OAI22x1, XOR2x1, XNOR2x1 and BUFx8, and 90 SDFHx1 (78 on ``clk``,
12 on ``pclk`` in clusters 24, 25, 30, 31, 35 and 36), all LVT. Every point
of the rows lies within 16.3 um of a cluster centre. The map marks each
cluster with its number:

.. image:: 10_spare_map.png
   :width: 240

Worst paths
-----------

From ``make worst-paths`` on this build. Its slacks equal sign-off's at both
levels.

.. include:: 10_worst_paths.rst
