Stacking-grid outline, port buffers at the pins, pair budgets by corner
======================================================================

The block was moved onto the stacking grid, 131.328 x 164.160 um (19 steps
of 8.64 um by 76 of 1.728 um), and rebuilt from the frozen netlist through
the ECO round and its views. The pair was then rebuilt around those views on
an 8.64 um margin with one track pattern per layer, under one table of port
budgets a corner. Work areas: build/iqc and build/iqc_pair, at commit
47e7df9 with the pair's table and bounds of the next commit.

.. image:: 08_stacking_grid.png
   :width: 240

.. image:: 08_pair.png
   :width: 120

Block on the new outline
------------------------

The floorplan script derived the grid and the outline from the kit:

.. code-block:: text

   Outline: stacking grid 8.640 um high, 1.728 um wide
   Outline: cells 7250.4 um2, macros 4024.0 um2, about 3000 taps
   Outline: die 131.328 x 164.160 um, aspect 1.2500, utilization 54.30%

A first pass kept the flow as it was. It signed off all but hold: the ECO's
hold repair to 6 ps on global-route parasitics left the SRAM write data pins
of ``u_obs1`` 4.1 ps short at FF after routing (12 endpoints). The ECO now
repairs hold to 16 ps.

The abutment check on the run 07 inputs had shown the views 63.6 ps more
optimistic than flat timing on the chained paths at SS. Two causes were found
and fixed before the second pass:

* The port buffers sat near the mid-height registers, so up to 17 fF of wire
  lay inside the block between a seam pin and its buffer. The slew that this
  wire gives at the neighbour's first cell is not in the views' scalar
  checks. A hook before detailed placement now moves every port buffer to the
  core edge beside its pin (565 buffers, 15.4 um at most after legalizing,
  6% more wire length at placement).
* ``write_timing_model`` writes the setup and hold arcs without the derates,
  which a level above cannot apply to paths inside the block. The views step
  now moves each arc by the slack that the derates take from its input
  (37.4 ps at most at SS).

.. list-table::
   :header-rows: 1

   * - Stage
     - First pass (buffers where placed)
     - Second pass (buffers at the pins)
   * - Global route, setup WNS / TNS at SS
     - -21.5 ps / -95.0 ps
     - -14.5 ps / -171.0 ps
   * - ECO start, setup / hold
     - +6.5 ps / -6.1 ps
     - +5.1 ps / -12.2 ps
   * - ECO cells added, nets changed
     - 46, 101
     - 1,832, 3,590 (hold to 16 ps)
   * - ECO routed, setup / hold
     - +13.4 ps / -4.1 ps
     - +13.3 ps / +6.0 ps
   * - Sign-off
     - FAIL, hold -4.1 ps at FF
     - PASS, 29 checks

Second pass, sign-off of ``iqc``: setup +13.3 ps at SS and hold +6.0 ps at FF
in both modes, 61,635 placed cells, IR drop 0.92%, 64.8 mW on the workload,
clock-pin slew 41.6 ps at TT. The project's scripts on it:

.. code-block:: text

   vt_mix: SLVT on 23.61% of 61635 cells, within 25%
   clock_tree: slow func: clk: insertion 280.0 ps, skew 48.3 ps, mean 254.7 ps over 4261 registers
   clock_tree: typical func: clk: insertion 212.7 ps, skew 36.0 ps, mean 194.4 ps over 4261 registers
   clock_tree: fast func: clk: insertion 173.8 ps, skew 29.4 ps, mean 159.1 ps over 4261 registers
   liberty_timing: slow: setup 0 of 276 beyond 10 ps, worst -7.4 ps at north_bf_weight[57]
   liberty_timing: typical: setup 0 of 276 beyond 10 ps, worst -4.5 ps at north_bf_weight[54]
   liberty_timing: fast: hold 0 of 276 beyond 10 ps, worst +2.4 ps at north_bf_weight[56]
   scan_shift, four_state, clock_tree, liberty_timing: PASS

A probe of SLVT recovery (``repair_timing -recover_power 100`` on the routed
database, two threads) ended in a segmentation fault of OpenROAD before it
reported, so no Vt was recovered. The share is 23.6%, under the 25% bar, and
what limits a lower share was not measured.

Pair on the grid
----------------

.. code-block:: text

   Outline: iqc 131.328 x 164.160 um, margin 8.640 x 8.640 um, die 148.608 x 345.600 um
   Instances: u_lower R0 at 8.640 8.640 to 139.968 172.800
   Instances: u_upper R0 at 8.640 172.800 to 139.968 336.960

With one track pattern per layer the router reached every west and east pin
of both instances and ended with no violation. The seam still needs the
project's seam wires (the 155 chained pins touch, so the router draws no wire
and extraction would find none), and the outline script still rounds the
margin itself; neither needs a per-instance case any more.

The first pair run stopped in the clock-tree stage's hold repair
(RSZ-0060, 1,191 buffers at the outputs): in the flow's two-corner session the
slow row's output minima asked the fast corner for 66 ps on every output. The
flow now takes the slow row with the fast row's output minima. The terms were
then measured on that pair and written to the table, and a pair rebuilt under
it measured them again within 0.1 ps, with the same budgets:

.. code-block:: text

   Terms: SS clk_tree 72.6 pclk_tree 72.9 in 26.2 out 34.5
   Terms: TT clk_tree 57.2 pclk_tree 57.4 in 18.4 out 23.9
   Terms: FF clk_tree 48.5 pclk_tree 48.7 in 13.8 out 17.9
   Insertion: SS func mean insertion of clk 243.1 ps
   Insertion: TT func mean insertion of clk 186.4 ps
   Insertion: FF func mean insertion of clk 153.0 ps

Sign-off of ``iqc_pair`` timed both modes at SS, TT and FF with no miss. The
only item that failed was the pending row of the old shift hold, which then
matched nothing and was removed. The project's scripts on the pair:

.. code-block:: text

   flat_timing: fast func: hold  worst      6.0 ps, 0 endpoints negative
   flat_timing: slow shift: hold  worst     15.9 ps, 0 endpoints negative
   flat_timing: fast shift: hold  worst      6.0 ps, 0 endpoints negative
   pin_alignment: pass iqc_pair: 155 of 155 south pins of u_upper meet the north pin of u_lower on one net
   abutment: slow     setup       370.6 ps      362.3 ps   +10.0 ps at u_lower/north_bf_weight[57]
   abutment: slow     hold        123.4 ps      123.7 ps   -4.1 ps at u_lower/north_obs_valid
   abutment: fast     hold         64.7 ps       64.1 ps   -1.1 ps at u_lower/north_obs_data[10]
   abutment: slow seam load 0.63 to 4.43 fF (pair wire and north pin)
   abutment: slow arrival at u_upper/south_*, models - flat: -9.1 to -8.0 ps, 0 over 10 ps
   abutment: PASS

The seam load fell from up to 17.3 fF to 4.4 fF, and the views' largest
difference from flat on the chained paths from +63.6 ps to +10.0 ps, which
is at the limit and leaves no margin.
