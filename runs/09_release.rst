Clean rebuild and release 1.0
=============================

``make signoff NUM_CORES=8`` was run once in a fresh clone at commit 9c181ba
with an empty build folder. It rebuilt ``iqc`` from the RTL to GDS on the
stacking-grid outline, wrote its views, rebuilt ``iqc_pair`` around them,
signed off both levels and ran every project script, in 105.7 minutes. Its
build folders then replaced the working ones, and ``signoff run --release``
was run on both levels there. Later commits change documents, run records and
the pattern of the floorplan check's negative test only, which ``make
signoff`` does not run.

.. image:: 09_release.png
   :width: 240

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS iqc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iqc_pair: 28 passed; not applicable: lock, frozen, antenna, rebuilt, goals, faults
   checks-iqc: PASS
   checks-pair: PASS
   signoff: every level and script passed
   signoff run signoff/iqc.toml --release:
   SIGNOFF PASS iqc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/iqc_pair.toml --release, run after it:
   SIGNOFF PASS iqc_pair: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults

The pair's first release run was started beside the block's and failed
``levels`` and ``record``: the block's run had emptied its report folder, so
the pair found no passing run of ``iqc`` on that GDS, and the instances'
power was left out of its own (0.53 mW against 130.0 recorded). It was run
again once the block's release run had passed.

The clone has no copy of the locked limits beside it, so its own sign-off
runs list ``lock`` as not applicable. The release runs were made in the
project's checkout, where ``lock`` is judged.

Every figure of both sign-off reports equals run 08's (the same commit's
inputs for ``iqc``, and the same table for the pair), and so does every line
of the project's scripts below.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``iqc``
     - ``iqc_pair``
   * - Setup slack, every mode and corner
     - +13.3 ps (SS)
     - +103.6 ps
   * - Hold slack, every mode and corner
     - +6.0 ps (FF)
     - +13.2 ps
   * - Placed cells
     - 61,635
     - port and clock buffers
   * - IR drop
     - 0.92%
     - 0.29%
   * - Power on the workload, TT
     - 64.8 mW
     - 130.0 mW
   * - Mutants, all / control
     - 100% / 95%
     - 93.3% / 95%
   * - Coverage, lines / branches
     - 100% / 100%
     - 100% / 100%

.. code-block:: text

   vt_mix: SLVT on 23.61% of 61635 cells, within 25%
   scan_shift: build/signoff/iqc/layout/final.v: 4655 scan flops, chains up to 582 flops, 854 cycles
   clock_tree: slow func: clk: insertion 280.0 ps, skew 48.3 ps, mean 254.7 ps over 4261 registers
   clock_tree: typical func: clk: insertion 212.7 ps, skew 36.0 ps, mean 194.4 ps over 4261 registers
   clock_tree: fast func: clk: insertion 173.8 ps, skew 29.4 ps, mean 159.1 ps over 4261 registers
   liberty_timing: slow: setup              0 of 276 beyond 10 ps, worst -7.4 ps at north_bf_weight[57]
   liberty_timing: typical: setup              0 of 276 beyond 10 ps, worst -4.5 ps at north_bf_weight[54]
   liberty_timing: fast: hold               0 of 276 beyond 10 ps, worst +2.4 ps at north_bf_weight[56]
   flat_timing: slow func: setup chained  362.3 ps
   flat_timing: fast func: hold  worst      6.0 ps, 0 endpoints negative
   flat_timing: slow shift: hold  worst     15.9 ps, 0 endpoints negative
   flat_timing: fast shift: hold  worst      6.0 ps, 0 endpoints negative
   pin_alignment: pass iqc_pair: 155 of 155 south pins of u_upper meet the north pin of u_lower on one net

Abutment against the models
---------------------------

The 155 chained paths from ``u_upper`` south to ``u_lower`` north, timed at
the pair once against the instances' late and early views and once flat on
the stitched SPEF, under the pair's functional constraints of each corner:

.. list-table::
   :header-rows: 1

   * - Corner, check
     - Worst slack, views
     - Worst slack, flat
     - Largest difference per endpoint (views - flat)
   * - SS, setup
     - +370.6 ps
     - +362.3 ps
     - +10.0 ps at ``north_bf_weight[57]``
   * - SS, hold
     - +123.4 ps
     - +123.7 ps
     - -4.1 ps at ``north_obs_valid``
   * - TT, setup
     - +511.9 ps
     - +506.2 ps
     - +6.5 ps at ``north_obs_valid``
   * - TT, hold
     - +87.5 ps
     - +87.4 ps
     - -2.4 ps at ``north_obs_valid``
   * - FF, setup
     - +589.1 ps
     - +584.2 ps
     - +5.1 ps at ``north_obs_data[10]``
   * - FF, hold
     - +64.7 ps
     - +64.1 ps
     - -1.1 ps at ``north_obs_data[10]``

The seam presents 0.6 to 4.4 fF (the pair's wire and the north pin), and
the views' clock-to-output tables are read there at 0.7 to 4.5 fF with the
south pin's own capacitance. At that load the late tables give the arrival
at ``u_upper/south_*`` 8.0 to 9.1 ps earlier than flat timing at SS, 6.0 to
7.2 ps at TT and 4.7 to 5.8 ps at FF, so no port is beyond 10 ps. The largest
setup difference equals the 10 ps limit, so the check has no margin left.
