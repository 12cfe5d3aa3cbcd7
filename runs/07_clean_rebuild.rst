Rebuild from a clean checkout
=============================

``make signoff NUM_CORES=8`` was run in a fresh clone with an empty build
folder, first at commit b51498c and then, after two ECO fixes, at commit
30dbf66. The second run rebuilt ``iqc`` from the RTL to GDS, wrote its views,
rebuilt ``iqc_pair`` around them, signed off both levels and ran the
project's scripts. Its database is the release from here on.

.. image:: 07_clean_rebuild.png
   :width: 240

The first run and its fixes
---------------------------

The synthesized netlist of the clean run equalled the release's bit for bit,
but the floorplan did not. The release's floorplan had been made before the
repair margins (10 ps setup, 6 ps hold) were added to the flow settings, so
its floorplan repair ran with no margin, and every later stage differed:

.. code-block:: text

   release:  repair_timing -setup_margin 0 -hold_margin 0 ... -sequence unbuffer,sizeup,swap,vt_swap
   clean:    repair_timing -setup_margin 10 -hold_margin 6 ... -sequence unbuffer,sizeup,swap,vt_swap

The clean run reached the routed database with setup +5.1 ps and hold
+1.0 ps, and the ECO then stopped in setup repair:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_correlator/_16056_/Y'
   and net 'u_correlator/_08727_' at grid (102885, 117135): found route to 1 pins, expected 4

A full global route ahead of the incremental one gave the same error, so the
ECO's setup repair now leaves buffering out (``-sequence
unbuffer,sizeup,swap,vt_swap``), as the floorplan's repair already does. With
that the ECO ran through:

.. code-block:: text

   ECO start: setup WNS 5.1 ps, TNS 0.0 ps at slow, hold WNS 1.0 ps at fast, 0 slew misses
   ECO repaired: setup WNS 11.7 ps, TNS 0.0 ps at slow, hold WNS 6.1 ps at fast, 0 slew misses
   ECO: 22 cells added, 48 nets changed
   ECO routed: setup WNS 11.2 ps, TNS 0.0 ps at slow, hold WNS 5.2 ps at fast, 0 slew misses

Before the clean run, ``make views`` on the old release started the clock
tree stage again because a hook had been edited (one comment) after that
stage ran. It was stopped before it wrote anything. Stages now depend on
checksum stamps of their scripts, so only a change of content rebuilds them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04 (earlier release)
     - Run 07 (clean rebuild)
   * - Setup slack, sign-off, every mode and corner
     - +7.3 ps
     - +11.2 ps
   * - Hold slack, sign-off, every mode and corner
     - +5.3 ps
     - +5.2 ps
   * - Placed cells (no taps or fill)
     - 59,764
     - 59,866
   * - SLVT share
     - 24.24%
     - 24.06%
   * - ``clk`` insertion / skew at SS
     - 288.9 / 55.5 ps
     - 280.4 / 42.1 ps
   * - ``clk`` insertion / skew at TT
     - 218.8 / 40.0 ps
     - 214.4 / 32.8 ps
   * - ``clk`` insertion / skew at FF
     - 180.5 / 33.6 ps
     - 176.4 / 28.3 ps
   * - Power on the workload, TT
     - 64.2 mW
     - 64.3 mW

.. code-block:: text

   SIGNOFF PASS iqc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   checks-iqc: PASS          (scan_shift, four_state, vt_mix, clock_tree, liberty_timing)
   liberty_timing: slow: setup  0 of 276 beyond 10 ps, worst -8.8 ps at north_bf_weight[74]
   pin_alignment: pass iqc_pair: 155 of 155 south pins of u_upper meet the north pin of u_lower on one net

The ``record`` check of ``iqc`` passed against the figures of run 04, all
within 2%. ``iqc_pair`` passed 26 checks, with shift hold open as before and
its mutants row still listed, because that run's checkout predates the
pair bench's last tests, and ``record`` failed for want of pair figures.
The clean build then replaced the release build, and both levels were
signed off again there with ``--record`` at commit 024dde4, which holds the pair
bench's last tests:

.. code-block:: text

   SIGNOFF PASS iqc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed          (iqc_pair: 28 of 30, 19 of 20 control)
   PASS  levels       1 of 1 items passed
   SIGNOFF OPEN iqc_pair (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, goals, faults, record

The pair's static IR drop is 0.24%. Two of its mutants survive: a hold path
of an observation SRAM's read register that the correlator never reads back,
and the capture clock gate's test enable held at 1, which only costs power.

Flat timing of the pair on one stitched SPEF a corner:

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup worst
     - Setup chained
     - Hold worst
     - Hold chained
   * - slow, ``func``
     - +11.2 ps
     - +388.1 ps
     - +17.5 ps
     - +109.1 ps
   * - fast, ``func``
     - +164.6 ps
     - +587.6 ps
     - +5.2 ps
     - +52.9 ps
   * - slow, ``shift``
     - +5,335 ps
     - +9,499 ps
     - -266.6 ps (969 endpoints)
     - +109.1 ps
   * - fast, ``shift``
     - +5,561 ps
     - +9,699 ps
     - -183.2 ps (1,017 endpoints)
     - +52.9 ps

Every negative shift hold starts at a pair input port: the specification's
shift budgets give those ports 0 ps of minimum input delay from the pair's
clock port, while the instances' registers are clocked about 318 ps later.
This stays in signoff/pending. Hold inside the blocks in flat timing (worst
+5.2 ps at FF) equals the block's own.

The whole run took about 100 minutes for ``iqc`` to GDS and its views, and
about 35 minutes more for the pair, its sign-off and the scripts.
