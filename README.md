# Pavlodar-IQC

The IQC macro corrects the I/Q image and the cross-band intermodulation of one
transmit chain that carries two aggregated bands. Each band enters on the west
edge as one 16-bit complex sample per clock and leaves on the east edge, 11
cycles later, with a widely linear correction added. A capture sequencer and a
correlator measure the residual error over a 512-sample frame, and an APB4 port
on its own clock lets the control processor read the results and load new
kernels. The macro is hardened in ASAP7 for 1.125 GHz with six SRAM macros, and
the level `iqc_pair` abuts two instances north to south to prove the chained
beamformer and observation buses.

<img src="doc/iqc_layout.png" width="200" alt="iqc routed on the stacking-grid outline">

Release 1.1 is **signed off** and released: one uninterrupted `make
signoff` in a fresh clone at commit 22805df (runs/16_release_1_1.rst) gave
SIGNOFF PASS at both levels with `checks-iqc` and `checks-pair` passing,
and `signoff run --release` passed for `iqc` and then for `iqc_pair`. Release
1.0 stays reproducible from commit 9c181ba (runs/09_release.rst) and release
1.1 from commit c39d6a0.

Release 1.2, metal-only change 1 (the saturation flags of level
`iqc_eco1`), is built and checked on the 1.1 block but is **not signed off**
and not released: its layout, routed again in run 18, passes routing, DRC
and the frozen layers, and misses the slew limit by 1.1 ps on two pins of
one net, which stands in tb/pending (section below). One clean `make
signoff` of 1.2 as it stands ran at commit db0a968 (run 19,
runs/19_release_1_2_rebuild.rst): SIGNOFF PASS for `iqc`, SIGNOFF OPEN for
`iqc_eco1` (the two slew items) and for `iqc_pair` (`levels`), and
`checks-iqc`, `checks-eco1` and `checks-pair` pass.

## Targets and results

The table gives release 1.1, the current release, from run 16
(runs/16_release_1_1.rst) unless a row names another run; each release's
section keeps its own figures. Run 17 signed off the 1.1 block again in the
project's tree (the same block, by its netlist and DEF checksums), and gave
the rows that name it. The Source column names the check that gave each.
Sign-off figures use extracted parasitics and 5% OCV. Figures marked * rest
on the SRAMs' typical-only Liberty (derated 10% at every corner), their
abstract views or their assumed supply currents, and are estimates.

| Target | Specification | Measured (release 1.1) | Source |
| --- | --- | --- | --- |
| Main clock at SS, 0.63 V, 100 C | 889 ps, setup met | +8.0 ps setup slack * | sign-off |
| Hold at FF | met | +9.1 ps * | sign-off |
| Throughput | 1 sample per cycle per band | 1.000 | bench workload |
| Latency, west to east | at most 11, equal for both bands | 11 for both bands | bench workload |
| Latency, north to south | exactly 1 | 1 | bench workload |
| Correlator run | at most 2,692 cycles at T = 1 | 2,604 | bench workload |
| Placed cells | about 60,000 (T = 1) | 60,071, 59,591 without the 480 spares | sign-off |
| Outline | 21,550 to 21,570 um2, aspect 1.25 | 131.328 x 164.160 um, 21,558.8 um2, 1.25 | sign-off |
| Starting utilization | 54% | 54.3% | floorplan log |
| SLVT share | at most 25% | 7.60% | vt_mix |
| Clock insertion | at most 350 ps | 286.1 ps at SS * | clock_tree |
| Clock skew | at most 80 ps | 50.8 ps at SS * | clock_tree |
| Clock-pin slew at TT | at most 60 ps | 47.9 ps (run 17) | sign-off |
| Static IR drop | 2.5% in `iqc`, 0.5% in `iqc_pair` | 0.81% in `iqc` (run 17); `iqc_pair` within 0.5% * | sign-off |
| Pair, every mode at SS, TT, FF | setup and hold met | setup +101.2 ps, hold +5.7 ps | sign-off of `iqc_pair` |
| Chained paths, flat | timing cleanly | setup +283.4 ps at SS, hold +72.8 ps at FF | flat_timing |
| Chained paths, views against flat | within 10 ps | setup -1.0 ps, hold +0.9 / +0.9 / +0.8 ps at SS / TT / FF | abutment |
| Liberty against flat timing | within 10 ps | within 6.3 / 1.1 / 1.1 ps at SS / TT / FF * | liberty_timing |
| Pin alignment | 155 of 155 | 155 of 155 | pin_alignment |
| Mutants, `iqc` | 85% of 30, 70% of 20 control | 100%, 95% (run 17) | sign-off |
| Mutants, `iqc_pair` | 85% of 30, 70% of 20 control | 93.3%, 95% (run 09; its RTL and bench are unchanged since) | sign-off of `iqc_pair` |
| Coverage | 90% of lines and branches | 100% and 100% (run 17) | sign-off |
| Power on the workload, TT | | 63.8 mW, 34.9 mW of it in the macros * | sign-off |

`TAPS` is 1, not the planned 2: at T = 2 the design placed 73,613 cells
(runs/01_trial_taps2.rst). The correlator is about 2.7 times its planned
cell budget at either T.

## Release 1.0

Release 1.0 is the database that `make signoff` built from a clean clone at
commit 9c181ba (runs/09_release.rst). On it, `signoff run --release` gave
SIGNOFF PASS for `iqc` and for `iqc_pair`, with nothing pending, and
`checks-iqc` and `checks-pair` passed. What is signed off: `iqc` on its
stacking-grid outline in both modes at SS, TT and FF, its views, and the
abutted pair with its chained buses timed against the views and flat. Nothing
is open. Known limits, none of them a failing check:

- The views' setup difference from flat on the chained paths is +10.0 ps at
  SS, exactly the 10 ps limit.
- The SRAMs have only a typical Liberty view and an abstract, so the figures
  marked * are estimates.
- Four mutants survive the mutation runs. Each is argued equivalent while
  `scan_en` is low in doc/testbench.rst, and the bars are met.
- SLVT recovery by `repair_timing -recover_power` took the share from 23.6% to
  21.8% but setup from +13.3 ps to +6.7 ps, so it was not applied.

## Release 1.1

Release 1.1 keeps the frozen RTL, the outline, the pins and the targets, and
changes the implementation (design review V1 to V8 in
doc/design_review.rst):

- 39 clusters of spare cells for metal-only fixes, placed after global
  placement within 20 um of every point of the rows, their flops on the scan
  chains (`make check-spares`, doc/integration.rst).
- Hold repair at the clock tree step and in the ECO may use the HB delay
  cells, which the platform's `*xp*` pattern bars from every other step: the
  tree step's hold cells fell from 1,251 to 597 (runs/12_hold_delay_cells.rst).
- The ECO repairs hold on the routed extraction, with the changed nets
  estimated from the incremental global route, to a margin set from the
  measured loss after routing. It runs twice, the second round on the first
  round's routed extraction, because a clock buffer that the first round
  moves keeps its pre-move wires in that round's view
  (runs/13_release_1_1.rst).
- A Vt swap by slack after the ECO, on the routed parasitics, to the next
  higher threshold of the same footprint, leaving registers, the clock
  network, the reset trees and the spares alone.
- Views whose clock-to-output tables follow the clock's slew and the load,
  whose setup and hold tables follow the clock's and the data's slew, and
  whose input pins carry their nets' capacitance ranges
  (runs/15_views_capacitance_range.rst).
- The pair's budgets take the harder port path of each direction, and its
  insertion terms come from the 1.1 block.
- `make worst-paths` and `make power-split` for the run records.

Run 16 (runs/16_release_1_1.rst) is one uninterrupted `make signoff
NUM_CORES=12 PAIR_CORES=12` from an empty build folder in a fresh clone at
commit 22805df, 2 h 02 min long: **SIGNOFF PASS for `iqc` and for
`iqc_pair`**, `checks-iqc` and `checks-pair` passed. runs/signoff.csv was
taken from its reports (commit 4c97161), and `signoff run --release` then
passed for `iqc` and for `iqc_pair` on its databases. Later commits change
records, documents and one negative test target, and no file that the build
reads. Its block is the same as run 14's (same netlist and DEF checksums),
which was first released as 1.1 from a build that had to be restarted at
its Vt swap (runs/14_release_1_1.rst); the views and the pair are new.

| Figure | 1.0 (run 09) | 1.1 (run 16) | Target |
| --- | --- | --- | --- |
| Placed cells | 61,635 | 60,071, 59,591 without the 480 spares | 60,300 without spares |
| Cell area | 7,773.9 um2 | 7,727.5 um2 | |
| Cells added by the ECO | 1,832 | 256 (230 and 26 in its two rounds) | at most 400 |
| SLVT share | 23.61% | 7.60% | at most 25% |
| Standard-cell leakage at TT / SS | 0.193 / 1.278 mW | 0.090 / 0.658 mW, 48.5% below at SS | SS 30% below 1.0 |
| Standard-cell switching at TT / SS | 11.461 / 8.815 mW | 11.344 / 8.734 mW | |
| Workload power at TT * | 64.8 mW | 63.8 mW, 34.9 mW of it in the macros | at most 64.8 mW |
| Setup at SS, func and shift * | +13.3 ps | +8.0 ps (shift +5,128.4 ps) | at least +5 ps |
| Hold at FF, func and shift * | +6.0 ps | +9.1 ps | met |
| Views against flat, chained paths | setup +10.0 ps at SS | setup -1.0 ps and hold +0.9 / +0.9 / +0.8 ps at SS / TT / FF (hold optimistic) | within 6 ps |
| Clock insertion / skew at SS * | 280.0 / 48.3 ps | 286.1 / 50.8 ps | 350 / 80 ps |
| `iqc_pair`, every mode and corner | setup +103.6, hold +13.2 ps | setup +101.2 ps, hold +5.7 ps | met |

Leakage and switching come from `make power-split` on the bench's workload
(standard cells only; the SRAMs' typical view gives the same figures at both
corners), the rest from sign-off and the project's scripts, all on run 16.

What stayed open on 1.1:

- The views read hold on the chained paths up to 0.95 ps optimistic
  against flat timing (0.9 / 0.9 / 0.8 ps at SS / TT / FF), at
  `bf_weight[65]`, whose clock-to-output reads 1.0 ps late in the view at
  every corner; that bit was not traced further. The target (within 6 ps)
  is met; doc/integration.rst asks for that much hold margin at a seam
  timed with the views.
- The ECO still routes every signal net again, and keeps no clock wiring:
  with only the changed nets taken off, the router read 6,529 untouched nets
  as open and crashed. Its second round costs one more detailed route.
- The pair's table holds C and B of the 1.0 pair and L of run 10's block.
  On run 16's pair and block they read within 0.9 ps of it (`make
  pair-terms`, `make pair-insertion`), so its budgets would move by 1 ps at
  most; the table was not written again.
- The base flow's own database leaves the spare gates' supply pins
  unconnected, because global_connect passes over dont_touch cells. The ECO
  connects them, and sign-off reads the ECO's database.
- `make power-split` models the SRAMs from their typical Liberty alone (18.9
  mW), while sign-off counts 34.9 mW for them, so the split compares the
  releases' standard cells and does not give the block's total.
- The Vt swap's hold guard (1 ps of loss, never below zero) is seen to stop
  the stage only through its lower bound (`make vt-swap-negative` plants a
  hold miss); no input was built that makes the swap itself take more than
  1 ps of hold.

## Release 1.2 (open)

Release 1.2 is metal-only change 1: a sticky saturation flag per band
(`STATUS[10]` and `[11]`, write 1 to clear), its interrupt enable
(`CONTROL[2]`) and the new `irq` term, made on the spare cells of release 1.1
with no cell added, removed, moved, resized or swapped. The specification's
section on saturation flags gives the bits, the bound from a clamp to the
flag (20.9 ns), the windows around a clear and what each reset does, and
design review E1 to E3 and W1 to W3 cover the plan and release 1.1's review.
The 1.1 RTL, bench, cases and flow scripts are unchanged, so `make` still
rebuilds the 1.1 database (the check scripts gained inputs for the new level,
and the four-state simulation now also reads `CONTROL` and `STATUS` after
reset, on either release); the RTL, model, bench and case changes are the
patch eco/iqc_eco1.patch, which `make eco1-sources` applies to a copy under
build/eco1/src. Its level is `iqc_eco1` (signoff/iqc_eco1.toml, the locked
limits of `iqc`, a `[frozen]` table on the 1.1 database and goals of zero
cells added, removed, moved or resized).

`make eco1` finds the taps by equivalence in the 1.1 netlist and times them
at SS (`make eco1-taps`), wires 76 spare cells (`make eco1-change`), routes
the 117 nets that the change connects in a session of the patched database,
where every other net keeps its wiring and guides (`make eco1-route`),
streams the GDS and synthesizes the patched RTL for sign-off's equivalence.
`make eco1-views` writes its views and `make checks-eco1` runs the project's
scripts on it. Run 18 (runs/18_eco_route_plain.rst) is the working run in
the project's tree; run 17 (runs/17_saturation_flags.rst) built the change
and routed it with every other net held as special wiring:

| Figure | 1.1 (run 16) | `iqc_eco1` (run 18; run 19 the same) | Target |
| --- | --- | --- | --- |
| Cells added, removed, moved, resized | | 0, 0, 0, 0 | 0 |
| Spares used | | 76 of 480 (21 of 90 flops) | |
| Layers unchanged | | every base layer, M6 to M9, V5 to V8 | above M4 and V3 |
| Nets routed again | | 117 changed and 28 moved by the router (166 in sign-off's count, which takes each of the 21 renamed scan links as one net gone and one new) | what the change needs |
| Setup at SS, func / shift | +8.0 / +5,128.4 ps | +7.8 / +5,118.0 ps | at least +5 ps |
| Hold at FF | +9.1 ps | +9.1 ps | met |
| Slew at SS | 0.3186 ns | 0.3211 ns on two pins of the buffered `pwdata[22]` | at most 0.32 ns |
| Clamp to flag, bench | | 13.4 to 14.1 ns (run 17) | at most 20.9 ns |
| Abstract and pin order | | equal to 1.1's (run 17) | equal |
| Routing and DRC markers | 0 | 0 (run 17: 51 and 18) | 0 |

`signoff run signoff/iqc_eco1.toml` on run 18's layout passes 29 checks,
among them `routing`, `drc`, `frozen` (with M6 to M9 and V5 to V8),
`goals`, `equiv` against the resynthesized patched RTL, `rtl`, `gatesim` of
the patched bench on both netlists, `crossings` with the new chains listed,
`slack`, `lvs`, `mutants` and `coverage`, and fails `electrical`: two pins
of `net287`, the buffered `pwdata[22]`, at 0.3211 ns of slew against 0.32.
That pin is the block's worst in 1.1 too (0.3186 ns), and changed nets of
the read-back and address taps run beside it. Its two items,
`slew/func/SS` and `slew/shift/SS`, stand in tb/pending as
`iqc_eco1:electrical:slew/*/SS`, and the level then reads SIGNOFF OPEN (29
passed): `iqc_eco1` is **not signed off**. `make checks-eco1` passes on this layout.

The route holds nothing as special wiring but the nets of ports above the
top layer: the router works in a session of the patched database, where
every other net keeps its wiring, guides and pin access, so that it checks
every rule between the changed nets and the rest and may move a net where it
needs the room. Run 17 held every other net as special wiring, and the
router, which does not apply corner spacing to special wiring, left 51
routing and 18 DRC markers. With M4 as the top layer the router stalls at
50 violations (the M5 ports must then be held, and the guides of 1,227 nets
taken off); the global route stays on M2 to M4 and the detailed router
takes M5 where it needs it, so M5 and V4 change (run 18).

What stays open on 1.2:

- `electrical` of `iqc_eco1`, above. Twice the spacing on the read term
  that ran beside `net287` took its slew from 0.3269 to 0.3211 ns; three
  times the spacing on four nets did not converge in the time there was.
  Moving those taps out of the corridor, or a spare BUFx8 that takes part
  of the net's load, are the next attempts.
- M5 and V4 change, against the aim of no change above M4 and V3.

- Nothing of 1.2 is released, and `signoff run --release` has not run on
  `iqc_eco1` or `iqc_pair`: both read OPEN. Run 19, one clean `make
  signoff` at commit db0a968 (3 h 30 min at 12 threads), gave the same
  layout and figures as run 18, with only `slew/func/SS` and
  `slew/shift/SS` of `iqc_eco1` open.
- `make signoff` ends with `signoff: every level and script passed` when a
  level reads SIGNOFF OPEN, since OPEN exits 0 (run 19). Its verdict lines
  are what count: only SIGNOFF PASS is signed off.
- `iqc_pair` on the `iqc_eco1` views (run 19): SIGNOFF OPEN, 27 checks
  passed (setup +98.9 ps, hold +4.1 ps), open on `levels` while the block
  is (tb/pending); `checks-pair` passes (flat chained setup +283.6 ps at SS,
  hold +72.5 ps at FF, the views within -1.0 / +0.9 ps of flat, 155 of 155
  pins aligned). Its design file is locked to the 1.1 RTL, so the pair's
  bench and gate simulation do not see the new bits.
- The `pclk` taps pass two or three gates to their registers (the plan asks
  for one); they keep 1.3 ns of slack or more. The `clk` taps pass one XNOR2.
- W3 is not fixed, because the 1.1 scripts stay as they are: the base flow
  still leaves the spare gates' supplies unconnected, and the ECO connects
  them.

## RTL freeze and outline

The RTL is frozen at commit e056ae4. Later changes need a reason from a
report, a review or a failing test, and CI runs coverage on every landing.

The outline is 131.328 x 164.160 um (21,558.9 um2): 54.3% starting
utilization from the frozen netlist at aspect 1.25, on the stacking grid of
8.64 um in height and 1.728 um in width that a column of eight instances
needs. The core lies 1.08 um inside the die. The derivation is in the
specification's floorplan section. The outline declared at the freeze,
131.760 x 164.700 um, was off that grid and was replaced (runs/08_stacking_grid.rst).

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
SIGNOFF PASS counts as signed off. It also needs OpenROAD-flow-scripts with the
ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, Python 3 with NumPy, GNU `patch` for the change's sources,
KLayout for the change's GDS, and ImageMagick's `convert` for the layout
pictures (`make picture`).

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-test, the function checks of both levels (bench,
coverage, mutants), the same on `iqc_eco1` after applying its patch to a
copy of the sources (with the patched model's self-test and case check), the
flow of `iqc` through placement, `signoff run --early`
on the placed database and on the pair's netlist, the floorplan and scan
check and the spare check with their negative tests.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make finish`, `make eco` and `make views` (ORFS under
build/iqc), the same stages of the pair (`make pair-synth` to `make
pair-final`), `make checks-iqc` and `make checks-pair` (the project's own
scripts, listed in scripts/checks.mk), `make checks-negative`, `make worst-paths` (the run records' worst paths),
`make power-split` (power of standard cells and macros apart on the
workload), `make check-spares` (with `SPARE_MAP_PNG` for the spare map), and
`make picture PICTURE=runs/NAME.png` for a run record's layout picture.

The project's own scripts cover what `signoff` does not judge: scan shift
through every chain, the four-state reset simulation, the Vt mix, clock
insertion and skew per corner and mode, the Liberty views against flat
timing under the sign-off derates, flat timing of the pair on one stitched
SPEF a corner in both modes, pin alignment at the abutment, and the
abutment check, which times the 155 chained paths against the views and flat
at SS, TT and FF. Each is seen to fail once on a bad input
(`make checks-negative`). What they leave open stands in tb/pending.

`make signoff` rebuilds the 1.1 block from the RTL to GDS, writes its
views, makes metal-only change 1 on it (`iqc_eco1`) and writes that block's
views, builds the pair on them, runs `signoff` on `iqc`, `iqc_eco1` and
`iqc_pair` and then the project's scripts (`checks-iqc`, `checks-eco1`,
`checks-pair`), and fails at the end if any step failed. On 8 threads it took 106 minutes in
run 09; release 1.1's, with the two ECO rounds and the Vt swap, took 2 h 02
min on 12 threads (run 16). Stages are rebuilt when the content of their scripts changes, not
their dates (checksum stamps under each work area).

The hand-off views of `iqc` are written by `make views` under
build/iqc/views, and `make handoff` lists them: GDS, LEF, netlist, SPEF, SDC,
pin order, and a late and an early Liberty model at SS, TT and FF
(`iqc_SS.lib` for `read_liberty -max`, `iqc_SS_early.lib` for `read_liberty
-min`). doc/integration.rst is written for the engineer who places the
instances. The pair's port budgets come from one table a corner
(constraints/iqc_pair_budgets.tcl): `make pair-insertion` and `make
pair-terms` measure its terms and `make pair-budgets` prints every value.

| Folder | Contents |
| --- | --- |
| doc/ | specification, interface, integration notes, testbenches, design review |
| rtl/, sram/ | RTL, one module per file, and the SRAM models |
| tb/ | self-checking benches of `iqc` and `iqc_pair`, and the pending list |
| model/ | bit-exact reference model and the case generator |
| tests/cases/ | generated test cases (tests/cases/README.rst) |
| constraints/ | SDC by mode |
| flow/ | ORFS configuration and hooks |
| signoff/ | sign-off configurations and the locked limits |
| scripts/ | the project's own checks |
| runs/ | run table and records |

build/ is a link to a folder outside the checkout and is not committed.
