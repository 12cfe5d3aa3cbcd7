Clean rebuild at 4b53f03, one hold miss at FF
=============================================

A fresh clone at commit 4b53f03, with an empty build folder, ran
``make signoff NUM_CORES=8 PAIR_CORES=8``. It was the first build with the
HB delay cells free for hold repair (run 12). The block's sign-off failed on
one endpoint, and the run was stopped during the pair's flow, since the block
had to be built again.

.. code-block:: text

   SIGNOFF FAIL iqc (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults
           fail hold/func/FF: -0.000362 ns (at least 0), u_capture/observation_write_data[17]$_SDFF_PP0_/QN to u_correlator/observed_q[0][22]$_DFF_P_/SI; 1 of 9670 endpoints miss, by 0.000362 ns in all
           fail hold/shift/FF: -0.000362 ns (at least 0), the same path; 1 of 9673 endpoints miss

Every other check passed. Sign-off's figures of this block: 60,045 placed
cells with the 480 spares (59,565 without, against the target of 60,300),
cell area 7,724.7 um2, setup +8.0 ps at SS (shift +5,124.9 ps), hold +4.9 ps
at TT and +14.2 ps at SS, workload power 63.8 mW, IR drop 0.82%.

.. code-block:: text

   clock tree step: [INFO RSZ-0032] Inserted 597 hold buffers.
   global route:    [INFO RSZ-0032] Inserted 50 hold buffers.
   ECO start: setup WNS 7.4 ps, TNS 0.0 ps at slow, hold WNS -0.0 ps at fast, 44 slew misses
   ECO: clkbuf_4_15__f_u_capture/gated_clock BUFx8_ASAP7_75t_L upsized to BUFx16f_ASAP7_75t_L and moved 61.9 um to its 9 sinks
   ECO repaired: setup WNS 12.3 ps, TNS 0.0 ps at slow, hold WNS 10.0 ps at fast, 0 slew misses
   ECO: 230 cells added, 467 nets changed
   ECO routed: setup WNS 9.6 ps, TNS 0.0 ps at slow, hold WNS -0.4 ps at fast, 0 slew misses
   VT swap: after  SLVT   4602 ( 7.66%), LVT  13307 (22.16%), RVT  42136 (70.17%) of 60045 cells
   VT swap: after  setup WNS 8.0 ps at slow, hold WNS -0.4 ps at fast, 0 slew misses, leakage 0.595 mW at slow

Cause
-----

The failing path is a scan link with no cell between the two flops. Its
launch flop is one of the 9 sinks of the leaf buffer that the ECO moved
61.9 um before its repair. The ECO reads the extraction back on every net
before the repair, so the moved buffer's two nets kept their wires from
before the move in the repair's view, and the repair saw the sinks clocked
late. The mean latest clock arrival at those sinks at SS:

.. code-block:: text

   repair's view, wires from before the move   302.2 ps
   routed extraction after the ECO             293.5 ps

So the flops launched 8.7 ps earlier at SS than the repair had assumed (FF
was not measured), and the link, which the repair had left at 10 ps or more,
ended at -0.4 ps. Run 11 carried the same move; its worst endpoint, +2.2 ps,
was a scan link of the same sinks.

Three ways to give those two nets an honest estimate inside the one round
were tried on this run's base database (an ECO in a work area of its own,
each stopped once the repair's view was read):

- Reconnecting the moved pins after the extraction was read back, so that
  the resizer would estimate them: the first repair stopped with EST-0104
  (inconsistent parasitics state), since the resizer was already watching.
- Reconnecting them first, routing their nets globally again (with and
  without taking their detailed wires off), estimating, and reading back an
  extraction without those two nets: their global routes still ended at the
  old place (EST-0026), and ``read_spef`` of the partial file replaced every
  net's parasitics, so the other nets lost theirs (hold WNS at fast read
  -13.3 ps, the sinks 272.8 ps).
- The same with the two nets' placement estimates from ``estimate_parasitics
  -placement -spef_file``, read alone: the other nets were stripped again
  (setup WNS read +63.9 ps).

The ECO therefore now runs twice (commit 39c2dcf): the second round starts
from the first round's routed database and its fresh extraction, moves no
buffer, repairs what the first round's routing left and routes again. Run 14
is the clean rebuild with it.

Not run: the pair's flow and sign-off, ``checks-iqc``, ``checks-pair``.
