Block sign-off and the project's own checks
===========================================

The ECO database of run 04 (commit b51498c) was recorded with
``signoff run signoff/iqc.toml --record``, and the whole run that followed
signs the block off:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS iqc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure (runs/signoff.csv)
     - Value
   * - Setup slack, worst of every mode and corner
     - +7.3 ps
   * - Hold slack, worst of every mode and corner
     - +5.3 ps
   * - Die, core
     - 21,701 um2, 21,065 um2
   * - Cell area
     - 7,633 um2
   * - Wire length
     - 251,770 um
   * - Power on the workload, TT
     - 64.2 mW

The project's own scripts then ran on the same database, sign-off's netlist
and its extracted parasitics (``make checks-iqc``):

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scan_shift``
     - PASS, 16 of 16 chains intact, 4,655 of 4,655 scan flops
   * - ``four_state``
     - PASS on the RTL and the final netlist, no control output unknown after reset
   * - ``vt_mix``
     - PASS, SLVT 24.24% of 59,764 cells
   * - ``clock_tree``
     - PASS, ``clk`` 288.9 / 218.8 / 180.5 ps insertion and 55.5 / 40.0 / 33.6 ps
       skew at SS / TT / FF in both modes
   * - ``liberty_timing``
     - FAIL with the views of run 04, see below

Liberty views
-------------

With the views that ``write_timing_model`` wrote, every clock-to-output
figure at SS was about 14 ps late against flat timing, and at TT and FF within
10 ps:

.. code-block:: text

   liberty_timing: slow: clock_to_out_max 251 of 254 beyond 10 ps, worst +14.8 ps at pready (flat 346.2 ps, view 361.0 ps)
   liberty_timing: slow: clock_to_out_min 228 of 254 beyond 10 ps, worst +14.1 ps at prdata[7] (flat 311.6 ps, view 325.7 ps)

The model computes each clock-to-output table with the load lumped at the
output buffer and gives the output pin the port wire's capacitance, so a user
that adds its 5 fF looks the table up with the wire counted twice and its
resistance left out. Giving the outputs no capacitance instead made the views
up to 45.8 ps early on the long south outputs, so neither form of the model
holds the wire. The views step (``flow/iqc/timing_model.tcl``) now moves each
table so that it gives the flat block's latest arrival at the specification's
5 fF load, and writes a second, early view in which it gives the earliest
arrival, for ``read_liberty -min`` at the level above. The late table of
run 04 also served as the early one, up to 37 ps later than the earliest path at SS and 19 ps at FF.

.. code-block:: text

   liberty_timing: slow: clock_to_out_max   0 of 254 beyond 10 ps, worst +0.0 ps at prdata[12] (flat 306.3 ps, view 306.3 ps)
   liberty_timing: slow: clock_to_out_min   0 of 254 beyond 10 ps, worst +0.0 ps at dout_a_q[12] (flat 362.7 ps, view 362.7 ps)
   liberty_timing: slow: setup              3 of 276 beyond 10 ps, worst -11.1 ps at north_bf_weight[74] (flat -76.8 ps, view -87.9 ps)
   liberty_timing: typical: ... 0 beyond 10 ps in every kind
   liberty_timing: fast: ... 0 beyond 10 ps in every kind

The clock-to-output tables agree exactly at 5 fF because they are matched
there, so the check confirms the writing rather than an independent model. At
other loads the tables keep the model's shape. Three input setup times at SS
stay 10.6 to 11.1 ps under flat timing: the model's scalar constraints are
computed with an ideal edge at the port, while flat timing drives the port
wire through BUFx2. The item stays in signoff/pending.
