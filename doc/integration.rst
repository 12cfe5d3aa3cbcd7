IQC macro integration notes
===========================

The IQC macro is a hard block of 131.328 x 164.160 um in ASAP7, with its
signals on M1 to M7 and its supply pins on M9. Sixteen instances stand in two
columns of eight, abutted north to south. Each instance forwards the
beamformer weight bus and the observation broadcast from its ``north_*`` pins
to its ``south_*`` pins through one register stage, so the 155 chained nets
of a column run from one instance straight into the next. Its ports, registers
and APB rules are given in the IQC macro interface, and its function in the
IQC macro specification. Measured figures are those of release 1.1's
build, recorded as run 16 in the run records (its block is the same as run
14's).

Hand-off views
--------------

From release 1.2 the block handed over is ``iqc_eco1``: the 1.1 block with
metal-only change 1 (the saturation flags of the IQC macro interface) made on
its spare cells. ``make eco1-views`` writes its views to build/eco1/views,
with the same files and steps as below, and ``make eco1-views-compare``
fails unless its abstract (``iqc.lef``) and pin order (``iqc_pins.tsv``) equal
those of 1.1, so a placement made for 1.1 takes it unchanged. The timing
models, netlist and parasitics are its own. What follows describes the views
as ``make views`` writes them for 1.1.

``make views`` writes the views of the signed-off block (the database of the
ECO round after routing) to build/iqc/views, and ``make handoff`` builds them
and lists every file, failing if one is missing or empty. None of them is
committed. The
target first brings the block's flow up to date, so on a clean checkout it
builds the block from the RTL. The block files are written in one session at
SS, and each timing model in a session of its own corner.

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - File
     - Content
     - Step of ``make views``
   * - ``iqc.gds``
     - Layout of the block. The kit has no layout for the SRAM macros, so
       they are empty cells in it, and your GDS merge must allow them empty
       (the pair sets ``GDS_ALLOW_EMPTY`` to ``fakeram.*``)
     - Copy of the final GDS
   * - ``iqc.lef``
     - Abstract: the outline, signal pins on M4 and M5, the VDD and VSS pins
       on M9, and an obstruction over the whole outline on every layer that
       the block uses
     - Block session
   * - ``iqc.v``
     - Netlist of the routed block, without taps and fill
     - Block session
   * - ``iqc.spef``
     - Parasitics of the routed block. ASAP7 has one set of extraction rules,
       so this file serves every corner
     - Block session
   * - ``iqc.sdc``
     - The functional constraints as the routed tree resolves them. Each
       budget refers to the clock pin of one register whose arrival stands for
       the mean at SS (``-reference_pin``)
     - Block session
   * - ``iqc_pins.tsv``
     - Every pin shape with its direction, edge, layer and centre. West and
       east pins are listed from south to north, north and south pins from
       west to east. The M9 supply straps are listed too, under the edge
       nearest to their centre
     - Block session
   * - ``iqc_SS.lib``, ``iqc_TT.lib``, ``iqc_FF.lib``
     - Late timing model of each corner, for ``read_liberty -max``
     - Model session of the corner
   * - ``iqc_SS_early.lib``, ``iqc_TT_early.lib``, ``iqc_FF_early.lib``
     - Early timing model of each corner, for ``read_liberty -min``
     - Model session of the corner

Placement
---------

Every instance is placed R0. The chained pins sit at the same x offsets on the
north and south edges and in the same order, so bit ``k`` of ``south_*`` of
one instance meets bit ``k`` of ``north_*`` of the instance below. A mirrored
instance would break that, and its M9 pins would no longer line up with those
of its neighbours.

The outline lies on the stacking grid derived in the IQC macro specification,
Floorplan: 8.640 um in y and 1.728 um in x. Place the lowest instance of each
column at a multiple of 8.640 um from the chip's origin in y and at a multiple
of 1.728 um in x, and every other instance of the column directly on the one
below, 164.160 um higher, with no gap. Every instance then has its pins and
wiring on your tracks. Place the instances at exact coordinates. A macro
placer that snaps pins to its M4 grid can move an instance and open a gap at
the seam, which is why the pair sets both locations directly in the database.

The 155 chained nets meet pin to pin on M5 at each seam. The pair's router
left them without wire because their pins touch, and extraction then found
no parasitics on them, so the pair draws a short wire inside each pin pair
after routing.
``make check-pin-alignment`` checks the seam of the pair.

The abstract obstructs the whole outline on M1 to M9 and on the Vt implant
layers. The block keeps its own cells 1.08 um inside the outline, and the pair
kept its standard-cell rows 1 um clear of the instances.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use in the block
     - Over the block
   * - M1, M2
     - Cells and supply rails
     - Nothing
   * - M3 to M7
     - Signal routing, pins on M4 (west and east) and M5 (north and south)
     - Nothing
   * - M8
     - Straps over the rails
     - Nothing
   * - M9
     - VDD and VSS straps, which are the block's supply pins
     - Your supply straps, drawn on the block's pins at their x and width
   * - Above M9
     - None
     - Not obstructed, but no connection from above has been built or
       checked

Power
-----

The block's supply pins are vertical M9 straps over its full height, 0.24 um
wide, with VSS and VDD alternating every 2.7 um (2.46 um apart, 5.4 um pitch
for each net). The pattern starts 1.35 um inside the core, which lies 1.08 um
inside the outline, so the first strap from the west edge is centred 2.43 um
from it. Take the exact shapes from ``iqc.lef``. The straps reach the north
and south edges, so the pins of a column continue each other across every
seam. Inside, via stacks join each strap to the rails of its net and to the
SRAM supply pins, so the M9 pins are the block's only supply connection.

A grid generator stops its M9 straps at the block's obstruction, and the
block would be fed only from the column's ends. The pair therefore draws each
of its M9 straps on through both instances, on top of their pins and at
exactly their x and width, from its south margin to its north margin. Its
margin straps follow the same pattern, starting with ground. Feed a column the
same way, with straps of your grid at the block's x positions over the whole
column.

The static drop allowed on each rail is 3% of the supply, shared between the
levels because their drops add: 2.5% for the block and 0.5% for the level
above. The block's own drop is 0.86%, with the SRAM currents taken as
3 mW for each 256-word SRAM and 2 mW for each of the others. The pair's grid
added 0.29%. Your grid, from its supply to the instances' M9 pins, must
stay within 0.5% on each rail.

Clocks
------

``clk`` (889 ps) and ``pclk`` (4 ns) are asynchronous, and both run at 10 ns
in scan shift. Each has its own tree inside the block behind its pin on the
west edge. The block's registers are clocked L after the pin, the mean
insertion below, so your tree must treat each instance's clock pin as a sink
with that insertion and balance it against your own registers.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean at the registers (L)
     - ``clk`` insertion, latest register
     - ``clk`` skew
     - ``pclk`` mean at the registers (L)
   * - SS
     - 245.6 ps
     - 286.1 ps
     - 50.8 ps
     - 138.8 ps
   * - TT
     - 188.2 ps
     - 221.4 ps
     - 42.3 ps
     - 105.2 ps
   * - FF
     - 154.6 ps
     - 186.7 ps
     - 41.0 ps
     - 85.7 ps

L is the mean arrival at the registers with extracted parasitics and without
derates, in functional mode, as ``make pair-insertion`` prints it. The same
target prints the shift-mode figures beside it. Insertion and skew are those
of ``make check-clock-tree``, against the block's limits of 350 ps and 80 ps.

Every port budget counts from the instance's own mean register arrival, so
the chained paths between two abutted instances hold only while their clocks
agree. The north instance delivers its ``south_*`` data 417 ps after its own
mean arrival at the latest (889 ps less the 445 ps budget and 27 ps of setup
uncertainty), and the south instance accepts them until 445 ps after its own.
The north instance changes them no earlier than 8 ps after its own mean
arrival (the hold uncertainty), and the south instance accepts changes from
0 ps after its own. The budgets alone therefore cover the chained paths
while the north instance's registers are clocked at most 28 ps later and at
most 8 ps earlier than the south instance's, with one clock uncertainty still
left on the path. Both instances have the same insertion,
so this is the window for the skew between their clock pins. The pair's tree
put both pins within 0.1 ps for ``clk`` and 0.2 ps for ``pclk`` (release 1.0's
pair; not measured again since), and its chained paths have
283.4 ps of setup slack at SS and 72.8 ps of hold slack at
FF in flat timing. A larger skew can close on that slack, which your own
timing with the models shows.

Ports
-----

Each budget below is the range of external delay at the port, counted from
the mean arrival of the port's clock at the block's registers. Every input is
assumed to be driven by ``BUFx2_ASAP7_75t_L`` and every output to see 5 fF, in
both modes. In scan shift every synchronous port has 0 to 40% of the 10 ns
period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Direction
     - Functional
     - Scan shift
   * - ``din_*``, ``cfg_set``, ``cfg_apply``
     - ``clk``
     - in
     - 0 to 355 ps
     - 0 to 4000 ps
   * - ``dout_*``
     - ``clk``
     - out
     - 0 to 355 ps
     - 0 to 4000 ps
   * - ``north_*``
     - ``clk``
     - in
     - 0 to 445 ps
     - 0 to 4000 ps
   * - ``south_*``
     - ``clk``
     - out
     - 0 to 445 ps
     - 0 to 4000 ps
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``pstrb``,
       ``pprot``
     - ``pclk``
     - in
     - 0 to 1800 ps
     - 0 to 4000 ps
   * - ``prdata``, ``pready``, ``pslverr``, ``irq``
     - ``pclk``
     - out
     - 0 to 1800 ps
     - 0 to 4000 ps
   * - ``scan_in[13:0]``, ``scan_out[13:0]``
     - ``clk``
     - in, out
     - held low
     - 0 to 4000 ps
   * - ``scan_in[15:14]``, ``scan_out[15:14]``
     - ``pclk``
     - in, out
     - held low
     - 0 to 4000 ps
   * - ``rst_n``, ``presetn``
     - none
     - in
     - asynchronous
     - asynchronous
   * - ``scan_en``, ``test_mode``
     - none
     - in
     - held low
     - held high

Measured from an instance's clock pin, every input budget grows by L and
every output budget shrinks by L. A level above adds its own clock path in front of the pin and its own port paths. The
pair, which has no registers, derives its budgets at its ports this way, with
C the mean arrival at the instances' clock pins behind the pair's clock port,
B_in the port path from a pair input to the instance pin, and B_out the path
from the instance pin to the pair output:

.. code-block:: text

   input   max = own + L + C - B_in     min = L + C - B_in
   output  max = own - L - C - B_out    min = -(L + C + B_out)

Each maximum takes the shortest port path of its direction and each minimum
the longest, so that no port is held to a kinder check than the instance's own.

L comes from ``make pair-insertion`` and C, B_in and B_out from ``make
pair-terms``. They stand in one row per corner in
constraints/iqc_pair_budgets.tcl, and ``SIGNOFF_ROLE`` picks the row of the
corner being signed off. Each figure is rounded towards the harder side, and
an output maximum below 1 ps is raised to 1 ps. ``make pair-budgets`` prints
every value. Note that L + C is taken from every output budget, so at SS the
east outputs can keep little of their 355 ps at your level. The registers of
yours that capture ``dout_*`` then need a clock about as late as the block's
own.

The chained budgets add up to 890 ps against the functional period of
889 ps, so abutted instances compose as the Clocks section describes. In scan
shift the two 40% budgets add up to less than the period, so the budgets do
not cover a path between two instances there. Time the chained buses and the
scan connections between instances in shift mode with the models.

Resets, scan and APB
--------------------

``rst_n`` resets the ``clk`` logic and ``presetn`` the ``pclk`` logic. Both
are asynchronous at the pins and pass through a two-flop synchronizer in the
domain that they reset, so you can assert and release them at any time, but
both clocks must run at their rated frequency while either reset is held.
Each must stay asserted for at least 40 ns, as derived in the IQC macro
specification, Resets. In functional mode the block bounds the path from each
reset pin to its synchronizer to one ``clk`` period, with no hold check. The
pair shares both resets between its instances.

The block has 16 scan chains. Chains 0 to 13 shift on ``clk`` and chains 14
and 15 on ``pclk``, each within its own domain. ``scan_in[k]`` feeds chain
``k``, which ends on ``scan_out[k]`` on the west edge. Scan flops have an
inverting output, so a chain of odd length arrives inverted. ``make
check-scan-shift`` prints each chain's length and polarity. Each ``scan_out``
is gated with ``scan_en``, so it is low outside shift. ``scan_en`` also holds
every SRAM chip enable low and opens every clock gate. The block is timed in
functional mode and in scan shift only, and scan capture was not timed.

``test_mode`` makes the reset pins drive the registers directly instead of
through the synchronizers. The shift constraints bound each reset pin to its
registers to one shift period with no hold check, and the scan shift check
holds both resets high, so keep them deasserted while you shift.

In a column you chain each instance's ``scan_out[k]`` to ``scan_in[k]`` of
the next on your own wires, because the scan pins are on the west edge. The
pair feeds ``scan_out[k]`` of ``u_upper`` to ``scan_in[k]`` of ``u_lower``, so
its chain ``k`` runs through both instances, with ``scan_en`` and
``test_mode`` shared.

Each instance has its own APB4 port on ``pclk``, so give every instance its
own ``psel``. ``irq`` is a level, registered on ``pclk``. The outcome of a
command while a unit is busy, of requests that meet, and of an access during
or just after a reset is given in the IQC macro interface, Commands and Where
requests meet.

Spare cells
-----------

The block carries 39 clusters of spare cells for metal-only fixes. They are
placed after global placement on a lattice of 21.5 x 23.1 um over the
standard-cell rows, and a lattice point that falls on an SRAM macro or its
keep-out is moved to the nearest row. Every point of the rows must lie within
20 um of a cluster centre, which ``make check-spares`` checks on a 1 um grid.
The clusters are numbered from 00 row by row, west to east from the
south-west corner, and the same target draws each number on the spare map
(``SPARE_MAP_PNG=file.png``).

Every spare cell is named ``spare_NN_TYPE``, with NN the cluster and TYPE
the cell below. All are LVT.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - TYPE
     - Cell
     - Connections
   * - ``tielo``
     - ``TIELOx1_ASAP7_75t_L``
     - Drives the cluster's tie net ``spare_NN_tie``
   * - ``inv0``, ``inv1``
     - ``INVx1_ASAP7_75t_L``, ``INVx2_ASAP7_75t_L``
     - Inputs on ``spare_NN_tie``, output open
   * - ``nand2``, ``nor2``
     - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - Inputs on ``spare_NN_tie``, output open
   * - ``aoi22``, ``oai22``
     - ``AOI22x1_ASAP7_75t_L``, ``OAI22x1_ASAP7_75t_L``
     - Inputs on ``spare_NN_tie``, output open
   * - ``xor2``, ``xnor2``
     - ``XOR2x1_ASAP7_75t_L``, ``XNOR2x1_ASAP7_75t_L``
     - Inputs on ``spare_NN_tie``, output open
   * - ``buf``
     - ``BUFx8_ASAP7_75t_L``
     - Input on ``spare_NN_tie``, output open
   * - ``flop0``, ``flop1``
     - ``SDFHx1_ASAP7_75t_L``
     - ``CLK`` on the ``clk`` tree, ``D`` on ``spare_NN_tie``, ``SE`` on
       the ``scan_en`` tree, ``SI`` and ``QN`` on a ``clk`` scan chain
   * - ``pflop0``, ``pflop1``
     - ``SDFHx1_ASAP7_75t_L``
     - Only in the clusters around the APB unit, where ``u_apb`` cells are
       a quarter or more of the cells within 18 um. ``CLK`` on the ``pclk``
       tree and ``SI`` and ``QN`` on a ``pclk`` chain, otherwise as
       ``flop0``

The gates, the tie cells and the tie nets are marked dont_touch in the
database, so the flow's repair steps neither resize nor remove them. The
spare flops are not, because the clock tree builder stops on a dont_touch
sink. They are scan flops like every other register, stitched into the chains
of their clock by location, so they count in the chain lengths that ``make
check-scan-shift`` prints.

To use a spare gate, cut its inputs off ``spare_NN_tie`` and connect them and
its output to the nets of the fix. Inputs that the fix does not use stay on
the tie net. A spare flop already has its clock and its place on a chain, so
a fix moves only its ``D`` off the tie net and takes its function from
``QN``. Note that ``QN`` also drives the next flop's scan input, so the new
load adds to that link, and shift hold must be checked again. If you make the
change in an OpenROAD database, clear dont_touch on the tie net and the gate
first (``setDoNotTouch 0``), because odb refuses to connect or disconnect a
pin of a dont_touch net.

Timing models
-------------

Read one corner's late and early models in one session, and each corner in a
session of its own, as the project's scripts do:

.. code-block:: tcl

   read_liberty -max iqc_SS.lib
   read_liberty -min iqc_SS_early.lib

The late model gives the latest clock-to-output arrival and the early model
the earliest. Input setup and hold arcs are the same in both. The models were
written from the routed block with its parasitics, the functional constraints,
propagated clocks, and the clock insertion inside every arc. The setup and
hold arcs were written under the block's sign-off derates (5%, and 10% on the
SRAMs), because they stand for paths inside the block that your timing cannot
derate. The clock-to-output arcs carry no derate, so apply your own on-chip
variation to them, as to any cell. They contain no driving cell, because the model would count
it into every arc, the clock pin's too, and your timing adds your own driver.
The scan controls were left free, so the models keep the shift arcs.

The clock-to-output tables were measured in the block over the transition
at the clock pin (0 to 80 ps) and the load (the pin capacitance plus 0 to
80 fF). The setup and hold tables were measured over the transitions at the
clock pin and at the data pin (0 to 80 ps each). Each input pin carries the
capacitance range of its net in the block (``rise_capacitance_range`` and
``fall_capacitance_range``), as the cells inside give one: read it with a
timer that takes the bottom of a range on early paths, as OpenSTA does, or
the early clock and the early clock-to-output arrive later than in flat
timing (by 1.3 to 2.2 ps at SS on the pair's chained paths). ``make
check-liberty-timing`` compares setup and hold at every functional input and
clock-to-output at every functional output with the flat block, both under
5% derates and with ``BUFx2_ASAP7_75t_L`` on the inputs, at 1, 5 and 20 fF
and with a 30 ps clock edge (limit 10 ps). ``make check-abutment`` times the
155 chained paths of the pair against the models and flat, and lists the
models' clock-to-output at the load that the seam presents. The figures of
both are in the latest run record.

The models have these known limits:

* On the chained paths of the pair the models read setup up to 1.0 ps
  pessimistic and hold up to 0.95 ps optimistic against flat timing, at SS,
  TT and FF (runs 15 and 16); keep that much hold
  margin at a seam that you time with them.
* The setup and hold arcs carry the block's 5% derates, measured as the
  slack that the derates take from each input.
* Transitions and loads beyond the last table points (80 ps, 80 fF) are
  extrapolated.
* ASAP7 has one RC set, so the parasitics and the models of every corner rest
  on the one extraction.
* The reset and scan arcs are in the models but were not compared with flat
  timing.
* The crossings between ``clk`` and ``pclk`` inside the block do not appear
  in the models. If you time flat with ``iqc.v`` and ``iqc.spef``, bound them
  to one ``clk`` period with no hold check, as the block's constraints do.
* The kit's SRAM macros have one typical Liberty view, which the block reads
  at SS, TT and FF alike, with the derate on the SRAMs doubled to 10% to cover
  it. The SRAM access times and the setup and hold at the SRAM pins are
  therefore estimates at every corner, and so is the slack of every path that
  starts or ends at an SRAM. The SRAM supply pins come from their abstract and
  their currents are assumed, so the block's static drop of 0.86% is an
  estimate too.
