Views with capacitance ranges and data-slew hold tables
=======================================================

Release 1.1's views (run 14) read the chained paths' hold up to 7.1 ps
pessimistic against flat timing at SS, against a target of 6 ps. Two tables
had been tried before: an ideal data edge in the hold arcs (run 14's views)
and the data's slew in them (up to 2.6 ps optimistic, on run 11). This run
is the third attempt. It wrote new views from run 14's routed block and
timed run 14's pair against them; nothing else of run 14 was built again.

Cause
-----

A copy of the abutment check that stops after pairing the pins and reports
the full path of one chained bit, views and flat, on run 14's sign-off
outputs at SS. The worst bit, ``bf_weight[81]``, hold:

.. code-block:: text

   views (run 14)                                   flat
   clkbuf_1_1_0_clk/Y  cap 8.79 fF                  clkbuf_1_1_0_clk/Y  cap 8.17 fF
   u_upper/clk         slew 31.97  at 67.12 ps      u_upper/clk_port_buffer10876/A  slew 29.96  at 66.51 ps
   u_lower/north_bf_weight[81]     at 422.95 ps     u_lower/input209/A               at 421.62 ps
   library hold time 142.62, required 222.56 ps     required at D 332.73 ps, less 118.64 ps from
                                                    the north pin: 214.09 ps
   slack 200.38 ps                                  slack 207.52 ps

Two causes, in opposite directions:

- The hold requirement at the north pin reads 8.5 ps high, because the
  hold arcs were measured with an ideal data edge, where the pin sees 27.9
  ps.
- The launch arrives 1.3 ps late. The view's clock pin has one capacitance,
  2.44 fF, the largest of its net (0.19 fF of wire and ``BUFx16f``'s A at
  2.26 fF). OpenSTA takes a cell pin's ``rise_capacitance_range`` bottom on
  early paths (``BUFx16f``'s A: 1.62 fF), so flat timing loads the pair's
  clock driver with 0.62 fF less; the view's early clock arrives 0.6 ps
  later with a 2 ps slower edge, and the clock-to-output table reads that
  edge. The seam's own load reads 3.96 fF in the view against 3.81 flat for
  the same reason at the north pin.

The second cause is why the data-slew hold tables alone read optimistic on
run 11: they took back the first cause and left the second.

Change
------

Commit 22805df, ``flow/iqc/timing_model.tcl``: every hold arc becomes a
table over the clock's and the data's transition, as the setup arcs were,
and every input pin with a range in its net gets
``rise_capacitance_range`` and ``fall_capacitance_range`` from its net's
smallest to largest capacitance in the block (the model's capacitance
stays the top). The early clock-to-output tables take the bottom in their
load index. The views step's log, SS:

.. code-block:: text

   Timing model: .../iqc_SS_early.lib, 298 pins with a capacitance range, the widest 1.013 fF;
     the model's capacitances within +0.000 fF of their nets' largest
   Timing model: .../iqc_SS_early.lib, the setup and hold arcs over clock and data transitions
     of 0, 10, 20, 40, 80 ps, moved from ideal edges by up to +18.8 ps (clock) and +31.0 ps (data)

What was run: the views step's model stage at SS, TT and FF on run 14's
ECO database (``results/asap7/iqc/eco/6_final.odb``) with the new script,
then ``make check-abutment`` and ``make check-liberty-timing`` on run 14's
sign-off outputs with these views.

Result
------

Chained paths, views minus flat over the 155 bits (``make
check-abutment``; negative is pessimistic):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, run 14
     - Setup, new views
     - Hold, run 14
     - Hold, new views
   * - SS
     - +0.26 to +1.49
     - -1.03 to +0.20
     - -7.14 to -1.37
     - -0.23 to +0.90
   * - TT
     - +0.16 to +1.34
     - -0.98 to +0.20
     - -4.66 to -0.70
     - -0.12 to +0.95
   * - FF
     - +0.02 to +1.06
     - -0.99 to +0.05
     - -2.88 to -0.27
     - -0.09 to +0.81

.. code-block:: text

   abutment: slow     setup       283.5 ps      283.4 ps   -1.0 ps at u_lower/north_bf_weight[65]
   abutment: slow     hold        158.6 ps      158.5 ps   +0.9 ps at u_lower/north_bf_weight[65]
   abutment: typical  setup       449.7 ps      449.7 ps   -1.0 ps at u_lower/north_bf_weight[65]
   abutment: typical  hold        106.8 ps      106.9 ps   +0.9 ps at u_lower/north_bf_weight[65]
   abutment: fast     setup       548.8 ps      548.7 ps   -1.0 ps at u_lower/north_bf_weight[65]
   abutment: fast     hold         72.8 ps       72.8 ps   +0.8 ps at u_lower/north_bf_weight[65]
   abutment: slow arrival at u_upper/south_*, models - flat: -0.0 to +1.0 ps, the largest +1.0 ps at south_bf_weight[65] fall
   abutment: PASS

``bf_weight[81]`` at SS now reads a launch at 421.28 ps (flat 421.62) and a
required time of 213.62 ps (flat 214.09), slack 207.66 ps against 207.52.
The one bit that stands out, ``bf_weight[65]``, has its clock-to-output
1.0 ps late in the view at every corner; it was not traced further.
The views still read hold up to 0.95 ps optimistic on the chained paths.

Liberty against flat timing of the block (``make check-liberty-timing``),
the largest differences: hold at SS 2.1 ps at ``din_a_i[5]`` (run 14: 6.5
ps at ``north_bf_weight[72]``), at TT and FF 0.9 ps; setup unchanged (6.3
ps at SS at ``din_b_i[0]``); clock-to-output within 0.1 ps at 1, 5 and 20
fF. PASS.

Not run here: the pair's flow, its sign-off and the rest of the project's
scripts with the new views. They are in the clean rebuild that follows.
