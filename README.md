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

<img src="doc/iqc_layout.png" width="200" alt="iqc routed at TAPS = 1">

`iqc` is **signed off**: the block rebuilt from a clean checkout by `make
signoff` passes every check of `signoff run signoff/iqc.toml` (SIGNOFF PASS,
runs/07_clean_rebuild.rst), and the project's own scripts pass on it.
`iqc_pair` is routed and passes every check but one, which stays open: hold
in shift mode at its outer inputs misses by up to 249 ps, because the
specification's shift budgets give every pair input 0 ps of minimum delay
from the pair's clock port while the instances' registers are clocked about
318 ps after it. Open items stand in signoff/pending with their figures.

## Targets and results

Figures come from the clean rebuild at commit 30dbf66 (run 07 in runs/)
unless a row names another source. Sign-off figures use extracted
parasitics and 5% OCV.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Main clock at SS, 0.63 V, 100 C | 889 ps, setup met | +11.2 ps setup slack | 07_clean_rebuild |
| Hold at FF | met | +5.2 ps | 07_clean_rebuild |
| Throughput | 1 sample per cycle per band | 1.000 | bench workload |
| Latency, west to east | at most 11, equal for both bands | 11 for both bands | bench workload |
| Latency, north to south | exactly 1 | 1 | bench workload |
| Correlator run | at most 7,300 cycles (stated at T = 2) | 2,604 at T = 1 | bench workload |
| Placed cells | about 52,000 | 59,866 | 07_clean_rebuild |
| Outline aspect | 1.25 | 1.25 (131.760 x 164.700 um) | 07_clean_rebuild |
| Starting utilization | 54% | 53.9% | 07_clean_rebuild |
| SLVT share | at most 25% | 24.06% | 07_clean_rebuild |
| Clock insertion | at most 350 ps | 280 / 214 / 176 ps at SS / TT / FF (scripts/clock_tree.tcl) | 07_clean_rebuild |
| Clock skew | at most 80 ps | 42.1 / 32.8 / 28.3 ps at SS / TT / FF | 07_clean_rebuild |
| Clock-pin slew at TT | at most 60 ps | 43.6 ps | 07_clean_rebuild |
| Static IR drop | 2.5% in `iqc`, 0.5% in `iqc_pair` | 0.98% in `iqc`, 0.24% in `iqc_pair` | 07_clean_rebuild |
| Chained paths in the pair | timing cleanly | setup +388 ps at SS, hold +52.9 ps at FF (flat, stitched SPEF) | 07_clean_rebuild |
| Shift hold at the pair's inputs | met | -249 ps at SS (open) | signoff/pending |
| Liberty against flat timing | within 10 ps | within 8.8 ps at every corner | 07_clean_rebuild |
| Mutants, `iqc` | 85% of 30, 70% of 20 control | 100%, 95% | 07_clean_rebuild |
| Mutants, `iqc_pair` | 85% of 30, 70% of 20 control | 93.3%, 95% | 07_clean_rebuild, recorded at 024dde4 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | 07_clean_rebuild |
| Power on the workload, TT | | 64.3 mW, 34.9 mW of it in the macros | 07_clean_rebuild |

`TAPS` is 1, not the planned 2: at T = 2 the design placed 73,613 cells
(runs/01_trial_taps2.rst). The correlator is about 2.7 times its planned
cell budget at either T.

## RTL freeze

The RTL is frozen at commit e056ae4. Later changes need a reason from a
report, a review or a failing test, and CI runs coverage on every landing.
The outline that 54% starting utilization and the 1.25 aspect give from the
frozen netlist is a die of 131.760 x 164.700 um (21,700.9 um2) with a core
of 129.600 x 162.540 um, 1.08 um inside the die on every side.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
SIGNOFF PASS counts as signed off. It also needs OpenROAD-flow-scripts with the
ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, Python 3 with NumPy, and ImageMagick's `convert` for the
layout pictures (`make picture`).

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-test, the function checks of both levels (bench,
coverage, mutants), the flow of `iqc` through placement, `signoff run --early`
on the placed database and on the pair's netlist, and the floorplan and scan
check with its negative test.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make finish`, `make eco` and `make views` (ORFS under
build/iqc), the same stages of the pair (`make pair-synth` to `make
pair-final`), `make checks-iqc` and `make checks-pair` (the project's own
scripts, listed in scripts/checks.mk), `make checks-negative`, and `make
picture PICTURE=runs/NAME.png` for a run record's layout picture.

The project's own scripts cover what `signoff` does not judge: scan shift
through every chain, the four-state reset simulation, the Vt mix, clock
insertion and skew per corner and mode, the Liberty views against flat
timing, flat timing of the pair on one stitched SPEF a corner, and pin
alignment at the abutment. Each is seen to fail once on a bad input
(`make checks-negative`). What they leave open stands in signoff/pending.

`make signoff` rebuilds both levels from the RTL to GDS, writes the views,
runs `signoff` on `iqc` and `iqc_pair` and then the project's scripts, and
fails at the end if any step failed. On 8 threads it took about two and a
half hours in run 07. Stages are rebuilt when the content of their scripts changes, not
their dates (checksum stamps under each work area).

The hand-off views of `iqc` are written by `make views` under
build/iqc/views: GDS, LEF, netlist, SPEF, SDC, pin order, and a late and an
early Liberty model at SS, TT and FF (`iqc_SS.lib` for `read_liberty -max`,
`iqc_SS_early.lib` for `read_liberty -min`). Their clock-to-output tables
are matched to flat timing at the specification's 5 fF output load.

| Folder | Contents |
| --- | --- |
| doc/ | specification, interface, design review |
| rtl/, sram/ | RTL, one module per file, and the SRAM models |
| tb/ | self-checking benches of `iqc` and `iqc_pair` |
| model/ | bit-exact reference model and the case generator |
| tests/cases/ | generated test cases (tests/cases/README.rst) |
| constraints/ | SDC by mode |
| flow/ | ORFS configuration and hooks |
| signoff/ | sign-off configurations, the locked limits, pending items |
| scripts/ | the project's own checks |
| runs/ | run table and records |

build/ is a link to a folder outside the checkout and is not committed.
