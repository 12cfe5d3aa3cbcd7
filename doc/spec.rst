IQC macro specification
=======================

The IQC macro corrects the I/Q image and the cross-band intermodulation of
one transmit chain that carries two aggregated bands, A and B. Each band
enters on the west edge as one complex 16-bit sample per clock. A widely
linear correction, built from two basis terms per band, is added to the
direct path, and the corrected sample leaves on the east edge exactly 11
cycles later. A capture sequencer records a 512-sample frame of both bands and
of the observation receiver, and a correlator turns the frame into the Gram
matrix and cross-correlations that the control processor needs to solve for a
new kernel. The processor reaches the block through an APB4 port on its own
clock.

Sixteen instances sit in two abutted columns of eight. Each instance forwards
the beamformer weight bus and the observation broadcast from its north edge to
its south edge through one register stage.

The ports and registers are listed in the interface description. This
document gives every format, cycle and rule that the RTL, the reference model
and the testbench share.

Parameters
----------

The package ``iqc_pkg`` holds ``TAPS`` (T), the number of complex taps per
filter branch. T may be 1, 2 or 3. It is chosen from the cell count of the
first synthesis (see the run records). Everything below is written for any T.

Number formats
--------------

All signals are two's complement integers. The value of an integer ``v`` in a
format with ``f`` fraction bits is ``v / 2^f``. Two operators are used
throughout.

* ``rnd(v, s)`` is ``floor((v + 2^(s-1)) / 2^s)`` for ``s > 0``. It rounds to
  nearest with ties towards plus infinity ("ties up").
* ``sat_n(v)`` clamps ``v`` to the ``n``-bit signed range
  ``[-2^(n-1), 2^(n-1) - 1]``.

A complex product ``a * b`` is ``(a_re b_re - a_im b_im, a_re b_im + a_im
b_re)``, computed exactly. ``conj(a)`` is ``(a_re, -a_im)``.

.. list-table:: Formats
   :header-rows: 1

   * - Quantity
     - Width (bits)
     - Fraction bits
     - Definition
   * - Input sample ``x`` (I and Q)
     - 16
     - 15
     - ``din_*`` ports
   * - Output sample ``y`` (I and Q)
     - 16
     - 15
     - ``dout_*`` ports, saturated
   * - Other band's power ``p``
     - 16, unsigned
     - 15
     - ``min(rnd(I_o^2 + Q_o^2, 15), 65535)``
   * - Conjugate term ``c``
     - 12
     - 11
     - ``(sat_12(rnd(I, 4)), sat_12(rnd(-Q, 4)))``
   * - Cross-modulation term ``m``
     - 12
     - 11
     - ``(sat_12(rnd(I p, 19)), sat_12(rnd(Q p, 19)))``
   * - Coefficient ``w`` (real and imaginary)
     - 10
     - 9
     - from the kernel set
   * - Observation word ``o`` (I and Q)
     - 12
     - 11
     - ``north_obs_data[11:0]`` is I, ``[23:12]`` is Q
   * - Loop gain ``g`` (real and imaginary)
     - 16
     - 14
     - register ``LOOP_GAIN``
   * - Residual ``e``
     - 14
     - 11
     - ``o - sat_13(rnd(g x, 18))``, exact in 14 bits
   * - Accumulation
     - 40
     - 22
     - sum of products of 12-bit or 14-bit terms

In the table ``I`` and ``Q`` are the band's own sample and ``I_o``, ``Q_o``
the other band's sample in the same cycle. The power never exceeds
``2^31``, so the clamp to 65535 only acts when both parts of the other band
are close to full scale.

Correction
----------

For band ``b`` at sample index ``n``, with the kernel set ``K`` that is active
for that sample, the correction is

.. code-block:: text

   s[n] = sum over t = 0 .. T-1 of  w(b, 0, t) * c_b[n - t]  +  w(b, 1, t) * m_b[n - t]

where branch 0 is the conjugate branch and branch 1 the cross-modulation
branch. ``s`` has 20 fraction bits, and the sum is exact (at most 26 bits).
The output is

.. code-block:: text

   y[n] = sat_16(rnd(x[n] * 2^5 + s[n], 5))

for the I and the Q part alike. With a zero kernel the output equals the
input.

The basis terms of samples before the first sample after reset are whatever
the delay line holds. An output is defined once the T - 1 samples before it
have been driven.

Pipeline
--------

A sample driven on ``din_*`` in cycle ``n`` (sampled at the clock edge that
ends cycle ``n``) appears on ``dout_*`` in cycle ``n + 11``, for both bands.
The datapath has no stall and no valid signal: every cycle carries a sample.

.. list-table:: Datapath stages
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - Input register, with no logic between the pin buffer and the flop
   * - 2
     - Squares of the other band's I and Q
   * - 3
     - Sum, rounding and clamp of the power ``p``
   * - 4
     - Products ``I p`` and ``Q p``, conjugate formed
   * - 5
     - Rounding and saturation of ``c`` and ``m`` to 12 bits
   * - 6
     - Tap delay line, partial products of all 2T complex products of a band
   * - 7
     - Compression of the partial products
   * - 8
     - Carry-propagate sum of the correction ``s``
   * - 9
     - Direct path added
   * - 10
     - Rounding and saturation to 16 bits
   * - 11
     - Output register, with no logic between the flop and the pin buffer

The RTL may move work between stages 2 and 10 but keeps exactly 11 register
stages on every path from ``din_*`` to ``dout_*``.

Kernel sets
-----------

The kernel bank ``u_kernel`` holds 64 sets of 256 bits. Coefficient
``w(band, branch, tap)`` of a set is the 20-bit field at bit offset
``((band * 2 + branch) * 3 + tap) * 20``, with the real part in the low 10
bits and the imaginary part in the high 10 bits. Band A is 0 and band B is 1.
The layout does not move with T, and fields of taps at T or above, and bits
255 to 240, are ignored.

A set is loaded through the APB staging registers and written to the bank by a
commit (see the interface description). A pulse on ``cfg_apply`` reads set
``cfg_set`` from the bank and loads every coefficient register in one clock
edge, so that each output sample uses one set only.

The sample driven on ``din_*`` in the same cycle as ``cfg_apply`` is the first
sample that uses the new set, in both bands. Earlier samples use the old set.
After ``rst_n`` every coefficient register is zero, so the block passes its
inputs through until the first ``cfg_apply``.

``cfg_apply`` pulses must be at least two cycles apart. A pulse in the cycle
directly after an accepted pulse is ignored. A commit that meets a
``cfg_apply`` read in the same cycle waits, and is written in the next cycle,
so a commit never waits more than one cycle. ``cfg_apply`` is ignored while
``clk`` logic is in reset.

Chained buses
-------------

``south_bf_weight``, ``south_bf_valid``, ``south_obs_data``, ``south_obs_band``
and ``south_obs_valid`` equal the matching ``north_*`` inputs one cycle
earlier. The registers have no reset and no enable, so the buses forward data
during reset too. The observation register's output also feeds the capture
sequencer.

Capture
-------

A capture command (register ``CAPTURE``) with observation delay ``D`` (0 to
255) writes one frame. Frame position ``k`` (0 to 511) holds:

* in the reference frame, the samples of both bands that were driven on
  ``din_*`` in cycle ``s + k``, as the word ``{a_i, a_q, b_i, b_q}`` with
  ``a_i`` in bits 63 to 48;
* in the observation frame, the observation word that was driven on
  ``north_obs_*`` in cycle ``s + D + k``, as ``{valid, band, data}`` in bits 25
  to 0.

Positions 0 to 255 go to ``u_ref0`` and ``u_obs0``, positions 256 to 511 to
``u_ref1`` and ``u_obs1``, at address ``k mod 256``. The start cycle ``s`` lies
between 2 and 8 cycles after the ``clk`` edge at which the command is
accepted. The capture is busy from that edge until the last observation word
is written, ``s + D + 511``, and then signals completion.

Correlator
----------

A correlation command (register ``CORRELATE``) names a band ``b`` and a pass
kind. For frame position ``k`` the correlator forms the band's basis terms
exactly as the datapath does, from the reference frame, with the other band's
sample of the same position giving the power:

.. code-block:: text

   u_j[k] = c_b[k - t]   for j = t,       t = 0 .. T-1
   u_j[k] = m_b[k - t]   for j = T + t,   t = 0 .. T-1

and the residual ``e[k] = o[k] - sat_13(rnd(g x_b[k], 18))`` for I and Q,
where ``g`` is the ``LOOP_GAIN`` value taken when the command is accepted.

The sample set is every position ``k`` from ``T - 1`` to 511 whose observation
word has ``valid`` set and ``band`` equal to ``b``. A full run computes these
entries, in this order, one pass over the frame each:

#. the Gram entries ``R(i, j) = sum u_i[k] * conj(u_j[k])`` for ``i`` from 0
   to 2T - 1 and ``j`` from ``i`` to 2T - 1, row by row;
#. the cross entries ``r(i) = sum e[k] * conj(u_i[k])`` for ``i`` from 0 to
   2T - 1.

That is 2T(2T + 1) / 2 + 2T entries, 14 at T = 2 (5 at T = 1, 27 at T = 3).
The cross entries use the residual, not the raw observation, because the
cross-band term ``x |x_o|^2`` is correlated with ``x`` itself. With a perfect
loop (``o = rnd(g x)``) every cross entry is zero.

A gain pass computes the one entry ``q = sum o[k] * u_0[k]`` over the same
sample set, with no conjugate on ``u_0`` (which already holds ``conj(x)``).
The processor estimates the loop gain as ``q / R(0, 0)``, both with 22
fraction bits, because the residual depends on a gain that no other entry
reveals.

Every sum is exact. The accumulators hold 40 bits, and no sum can exceed 37
bits. Entry ``E`` of band ``b`` is written to ``u_acc`` as two 64-bit words,
the real part at address ``b * 64 + 2E`` and the imaginary part at
``b * 64 + 2E + 1``, each sign-extended from 40 bits. The gain entry is
``E = 2T(2T + 1) / 2 + 2T``, the index after the last cross entry (14 at
T = 2). Entries of the other band and entries that the run does not compute
keep their values.

Each pass reads the 512 frame positions in order, and passes run back to
back. A full run at T = 2 ends within 7,300 cycles of the accepted command (14
passes of 512 cycles and the pipeline fill), and a gain pass within 644
cycles. The correlator writes the real
and imaginary words of an entry in consecutive cycles.

Memory access
-------------

Every macro is single-port and returns read data in the cycle after the
address. Read data of the frame and accumulation macros are registered beside
the macro, and a read register loads only in the cycle after a read. While
``scan_en`` is high every chip enable is held low.

.. list-table:: Requests that can meet
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - ``u_kernel``
     - ``cfg_apply`` read and commit write in one cycle
     - The read wins. The commit is written in the next cycle
   * - ``u_acc``
     - Correlator write and APB read in one cycle
     - The write wins. The read is served in the first cycle without a
       write, at most two cycles later, and returns the value after the write
   * - Frame macros
     - Capture and correlator
     - Never meet, because a start is refused while either unit is busy

Clocks
------

``clk`` runs at 1.125 GHz (889 ps) and drives the datapath, the chain
registers, capture, correlator, the kernel control and the macros. ``pclk``
runs at 250 MHz and drives the APB register file. The two are asynchronous. In
scan shift both run at 100 MHz.

Capture and correlator registers sit behind ``iqc_clock_gate`` cells. The gate
enable is forced on while ``clk`` logic is in reset, so a synchronous reset
reaches every gated register, and the gate's test enable is ``scan_en``.
Handshake toggles, memory requests and completion flags use the ungated clock.

Resets
------

``rst_n`` resets the ``clk`` logic and ``presetn`` the ``pclk`` logic. Both
are asynchronous at the pins and pass through ``iqc_reset_sync``, two flops
in the domain that they reset. Every register uses a synchronous reset or
none. ``test_mode`` selects the raw pin instead of the synchronizer output.

Registers without reset are the datapath pipeline, the chain registers, the
frame and accumulation read registers, and the data registers of every
crossing, which hold their value until the next accepted request. Neither
reset changes the kernel bank, the frames or ``u_acc``.

A reset of one domain alone clears that domain only. The other domain sees it
through a synchronized copy of the reset, fails its own pending access and
returns its handshake toggle to the reset value. The request and acknowledge
toggles pass through three flops, one more than the reset copies, so that the
reset is always seen before any toggle that it changed.

* While ``clk`` logic is in reset, APB accesses that need it end at once with
  PSLVERR. A pending one ends with PSLVERR. A capture or correlation in
  progress stops without signalling completion.
* While ``pclk`` logic is in reset, ``pready`` is low, so no transfer is
  accepted. A pending kernel commit, accumulation read or command may or may
  not have taken effect and must be repeated. Capture and correlation in
  progress run to their end, and a completion that falls inside the reset is
  not reported (``STATUS`` shows the unit idle).

Each reset must stay asserted for at least 40 ns, with both clocks running.
The longest chain that a
reset must clear is a ``rst_n`` reset that meets a pending request. Counting
one extra cycle for each synchronizer to resolve, the ``clk`` logic enters
reset within three ``clk`` cycles. The reset copy then takes three ``pclk``
cycles, and the ``pclk`` side fails the waiting access on the third cycle of
seeing it and returns its request toggle. The ``clk`` side needs two more
``clk`` cycles to see the request at its reset value. That is six ``pclk``
and five ``clk`` cycles, 28.4 ns. A ``presetn`` reset needs three ``pclk``
cycles to enter reset, three ``clk`` cycles for the copy, one ``clk`` cycle to
return the acknowledge and three ``pclk`` cycles before the ``pclk`` side sees
it, six ``pclk`` and four ``clk`` cycles, 27.6 ns. The clock-gate enable and
one cycle of pipeline fall inside these counts. 40 ns leaves margin for the
phase of the two clocks.

An acknowledge that has already left the ``clk`` side when ``rst_n`` asserts
is not lost. The ``clk`` side holds its acknowledge toggle through the first
cycle of its reset, and the ``pclk`` side waits for the third cycle of the
reset copy before it fails an access, so the acknowledge arrives first. Such
an access ends OKAY with its full effect, at most two ``clk`` and five
``pclk`` cycles after the reset asserts.

After either reset ends, an access in the first ``pclk`` cycle is held with
``pready`` low until the ``pclk`` logic has left reset, and is then served.

Crossings
---------

Every transfer between ``pclk`` and ``clk`` uses one request toggle from the
``pclk`` side and one acknowledge toggle from the ``clk`` side, each through a
three-flop ``iqc_sync``. The request's address, data and command are held
stable by the ``pclk`` side from the request until the acknowledge returns,
and the response data are held by the ``clk`` side until the next accepted
request. Kernel write data go from the ``pclk`` staging registers to the bank
directly. The ``clk`` side's status levels (busy, reset) cross through
two-flop ``iqc_sync`` cells. The completion toggles take three flops like the
handshake, because a ``clk`` reset that clears a toggle must be seen through
its two-flop copy first, or it would set a false done flag.

Every crossing path is bounded in the constraints to one ``clk`` period, from
register to register, with its hold check removed.

Saturation flags
----------------

From ``iqc_eco1`` (release 1.2) on, each band has a sticky flag that tells
the control processor that stage 10 has limited its output. A band clamps in a
cycle when stage 10 limits its I or its Q value, that is when the rounded value
lies above 32767 or below -32768. A value that lands exactly on 32767 or
-32768 is not a clamp. The flags are ``STATUS[10]`` (band A) and
``STATUS[11]`` (band B), write 1 to clear, and ``CONTROL[2]`` enables them
onto ``irq``. Release 1.1 has none of these bits.

The clamp decisions of each band's I and Q are registered beside the stage 10
output register, with no reset, like the rest of the datapath. A level on
``clk`` is set by either registered decision and is cleared while the flag,
returned to ``clk`` through a three-flop ``iqc_sync``, reads 1. A clamp wins
over the returned flag, so the level stays high through clamps in consecutive
cycles. It is never cleared on the returned flag's edge, so a clear can't be
undone by a clamp older than the forward chain. The level crosses to ``pclk``
through a second three-flop ``iqc_sync``, and the flag is set while that
chain's output is 1. A set wins over a write-1-to-clear in the same cycle, as
for ``STATUS[8]`` and ``[9]``.

Times below count from the ``clk`` edge that loads the clamped value into the
stage 10 register, one cycle before the sample leaves on ``dout``, and from
the ``pclk`` edge at the end of the setup phase of the ``STATUS`` write that
clears the flag. Each includes one extra cycle for a synchronizer to resolve.
A ``STATUS`` read returns the flag as it stands at the end of its setup
phase.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A clamp while the flag is clear, four or more ``clk`` cycles after
       any clear
     - The flag is set at most one ``clk`` and five ``pclk`` cycles (20.9 ns)
       after the clamp, and ``irq`` follows one ``pclk`` cycle later when
       ``CONTROL[2]`` is 1
   * - A clamp while the flag is set, more than two ``clk`` and three
       ``pclk`` cycles (13.8 ns) before a clear
     - Already recorded by the flag. The flag stays clear after the clear
   * - A clamp while the flag is set, less than 13.8 ns before a clear
     - Can set the flag again after the clear, within three ``pclk`` cycles
   * - A clear less than five ``clk`` and three ``pclk`` cycles (16.4 ns)
       after the flag was set
     - Can be followed by a set from the clamp that set the flag, whose level
       is still on its way back
   * - A single clamp less than four ``clk`` cycles after a clear
     - Can be missed. A clamp four or more cycles after the clear is recorded
   * - A clear with no clamp in the 13.8 ns before it, more than 16.4 ns after
       the flag was set
     - The flag stays clear until the next clamp
   * - Clamps in every cycle
     - The flag is set once and stays set. A clear has no effect while the
       clamps go on, because the level stays high and a set wins. The first
       clear after the clamps end, outside the windows above, takes effect

Resets act on the flags as follows. Each needs no more than the minimum
length given above.

* ``presetn`` alone clears both flags, ``CONTROL[2]`` and ``irq``. The levels
  on ``clk`` are kept. The cleared flag returns to ``clk`` as 0 at most 16.4
  ns after ``presetn`` asserts, so a level that the flag has not taken (a
  clamp that came while the flag was clear, less than 20.9 ns before
  ``presetn``), or a clamp after that time, holds its level and sets the flag
  within four ``pclk`` cycles after the ``pclk`` logic leaves reset, which is
  at most three ``pclk`` cycles after ``presetn`` rises.
* ``rst_n`` alone clears the levels within three ``clk`` cycles of its
  assertion, and keeps both flags. A level that the forward chain took
  before then still sets its flag, which is certain for a level that was high
  for one ``pclk`` cycle before ``rst_n`` asserted. A shorter one can be lost. No
  clamp is recorded while ``clk`` logic is in reset, and since ``rst_n`` clears
  the coefficients, none follows until a kernel set is applied.
* Both together clear flags, levels, ``CONTROL[2]`` and ``irq``. The flags
  and ``irq`` are known after reset from any start state, because both chains
  are flushed within 15 ns.

Scan
----

The block has 16 scan chains, each within one clock domain, so no lockup
latch is needed. Scan flops have an inverting output, so data invert along a
chain. ``scan_in[k]`` feeds chain ``k`` and chain ``k`` ends on
``scan_out[k]``. ``scan_en`` selects the scan path, forces every chip enable
low and enables every clock gate. ``test_mode`` bypasses the reset
synchronizers. No chain ends on a synchronizer's first stage.

Floorplan
---------

The outline is sized from the frozen netlist for 54% starting utilization
(standard cells with every flop at the size of its scan flop, taps and
macros, over the core) at a height of 1.25 times the width, and then placed
on the stacking grid. Eight instances stand in each column of the chip, so an
instance sits at every multiple of the block height, and its west and east
pins and its horizontal wiring stay on the chip's tracks only if the height is
a whole number of every horizontal pitch. The grid steps are the least common
multiples of the kit's figures:

.. list-table:: Stacking grid
   :header-rows: 1

   * - Direction
     - Figures
     - Step
   * - Height
     - Row height and M2 pattern 0.270 um, M4 0.048 um, M6 0.064 um, M8
       0.080 um
     - 8.640 um
   * - Width
     - Site 0.054 um, M1 and M3 0.036 um, M5 0.048 um, M7 0.064 um
     - 1.728 um

The platform's track offsets are counted from the die origin, so with these
steps the tracks of an instance placed at ``y = k * height`` continue those
of the instance below on one pattern. At aspect 1.25 the height is ``8.64 n``
and the width ``6.912 n`` (four width steps). With ``n = 19`` the die is
131.328 x 164.160 um (21,558.9 um2) at 54.3% starting utilization, and
``n = 20`` would give 49%. The core lies 1.08 um (four rows, 20 sites) inside
the die on every side, 129.168 x 162.000 um. The floorplan script takes the
steps from the technology and the flow settings and picks ``n`` by the
utilization, and the floorplan check fails on any outline off the grid.

The outline replaces the 131.760 x 164.700 um declared at the freeze, whose
height is 3,431.25 M4 and 2,573.4 M6 pitches, so the upper instance of the
pair had its west and east pins off the M4 grid and needed a track pattern of
its own. The pair's margin is one height step, 8.64 um, so both instances
stand on the pair's grid as well. The lowest instance of a column must stand
at a multiple of 8.64 um from the chip's origin in y, and at a multiple of
1.728 um in x.

Pair port budgets
-----------------

The pair has no registers, so its port budgets count from its own clock
ports, while each instance's registers are clocked ``C + L`` after them.
``L`` is the instance's mean insertion at its registers and ``C`` the mean
arrival at the instances' clock pins in the pair. ``B_in`` is the port path
from a pair input to the instance pin, which starts after the pair's own
input driver, because that driver matches the one that the instance's budget
assumes. ``B_out`` is the path from the instance pin to the pair output with
its load. With ``own`` the instance's own budget from its mean register
arrival (every minimum 0), a port whose path is ``B`` leaves the instance
exactly its own budget when

.. code-block:: text

   input   max = own + L + C - B_in     min = L + C - B_in
   output  max = own - L - C - B_out    min = -(L + C + B_out)

The port paths differ from port to port, while one budget serves every port
of an interface. At a port whose path is longer than the ``B`` in its budget,
an input arrives later at the instance pin than the budget assumes and an
output leaves less time after the pin, so setup becomes harder and hold
easier by the difference. A shorter path makes setup easier and hold harder.
Each maximum therefore takes the shortest path of its direction and each
minimum the longest:

.. code-block:: text

   input   max = own + L + C - B_in,short     min = L + C - B_in,long
   output  max = own - L - C - B_out,short    min = -(L + C + B_out,long)

Every port is then held to a check at least as hard as the instance's own,
and harder by up to the spread of its direction, which at SS is 12.1 ps on
the inputs and 3.0 ps on the outputs. The paths are measured late, and a hold
check sees them early, which makes hold a few percent of ``B`` harder again.

Each term is measured at SS, TT and FF (``make pair-insertion`` for ``L`` in
both modes, ``make pair-terms`` for ``C`` and the port paths). The port paths
are measured in functional mode over the data, chained and APB ports. The
APB inputs ``penable`` and ``pprot`` are never read by the instance, so they
have no path and are listed apart, and the scan ports carry a constant in
functional mode, so their shift budgets take the paths of the other ports.
Each figure is rounded towards the harder side, and an output maximum under
1 ps is raised to 1 ps, the least that sign-off takes. The terms stand in one
table a corner, which both pair SDCs read. Sign-off picks the row by
``SIGNOFF_ROLE`` and the flat timing script by its corner, and a role or
corner without a row is an error. The flow times both corners in one session
and takes the slow row with the fast row's output minima, the kindest minima
of each direction, so that it repairs no port hold that sign-off would not
see.

.. list-table:: Measured terms, ps
   :header-rows: 1

   * - Corner
     - ``L`` of ``clk``, func / shift
     - ``L`` of ``pclk``
     - ``C``
     - ``B_in``, short / long
     - ``B_out``, short / long
   * - SS
     - 245.9 / 238.7
     - 139.7
     - 72.6
     - 22.4 / 34.5
     - 33.6 / 36.6
   * - TT
     - 188.3 / 183.5
     - 106.0
     - 57.2
     - 16.1 / 24.1
     - 23.3 / 25.6
   * - FF
     - 154.7 / 151.2
     - 86.6
     - 48.5
     - 12.3 / 18.1
     - 17.4 / 19.1

.. list-table:: Pair budgets from the pair's clock ports, ps (make pair-budgets)
   :header-rows: 1

   * - Corner
     - ``north_*`` in (func)
     - ``*_din_*``, ``*_cfg_*`` in (func)
     - ``south_*`` out (func)
     - ``*_dout_*`` out (func)
     - APB in, out (func)
     - ``clk`` ports in, out (shift)
     - ``pclk`` ports in, out (shift)
   * - SS
     - 284 to 742
     - 284 to 652
     - -356 to 93
     - -356 to 3
     - 178 to 1991, -250 to 1554
     - 276 to 4289, -348 to 3656
     - 178 to 4191, -250 to 3754
   * - TT
     - 221 to 675
     - 221 to 585
     - -272 to 177
     - -272 to 87
     - 139 to 1948, -189 to 1614
     - 216 to 4225, -267 to 3736
     - 139 to 4148, -189 to 3814
   * - FF
     - 185 to 636
     - 185 to 546
     - -223 to 225
     - -223 to 135
     - 117 to 1923, -155 to 1648
     - 181 to 4188, -219 to 3783
     - 117 to 4123, -155 to 3848
