# IRURTZUN-MLSE

IRURTZUN-MLSE is the sequence detector behind the feed-forward equalizer of one
53.125 GBd PAM4 lane. It decides six equalized samples per cycle with six
four-state trellis decoders that use per-survivor decision feedback, and returns
six 2-bit symbols per cycle to the equalizer (west) and to the FEC (east). It is
one flat ASAP7 block with a 900 MHz core clock, a 250 MHz AHB-Lite register
clock and seven 128x64 SRAMs. The RTL is frozen at six decoder units.

![Routed layout](doc/img/layout.png)

The picture shows the routed block of run 7: input banks at the west end of the
north and south edges, survivor banks in the east corners and the output buffer
in the middle of the east edge. It is `make picture` reduced to 700 pixels and
16 colours.

**Status:** signed off. `make signoff` gives SIGNOFF PASS in both modes (`func`
and `shift`) with every check of the command passed or not applicable, and the
project's own checks pass. The figures below are from run 7 on commit
`df88ace`, recorded in [runs/signoff.csv](runs/signoff.csv), and run 8 repeated
them from a clean checkout of the release commit `df05afd`.

## Targets

Figures are from run 7 on commit `df88ace`, made by `make signoff THREADS=8`
from synthesis on. Runs are described in [runs/index.rst](runs/index.rst).

| target | required | measured | state |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 33 ps uncertainty | 1.111 ns | +52.6 ps | met |
| hold at SS, TT and FF, 8 ps uncertainty | met | +15.8 ps (FF) | met |
| AHB clock `hclk` | 4.0 ns | met in both modes | met |
| scan shift | 10 ns on both clocks | +619 ps setup at SS, +15.8 ps hold at FF | met |
| west port budgets | 722 ps outside | met (sign-off port budgets and skew) | met |
| east port budget | 500 ps outside | met | met |
| AHB port budgets | 2.0 ns outside | met | met |
| port registers within 30 ps of the mean clock arrival | 30 ps | 5.6 ps | met |
| outline | 1.5:1 at 46% starting utilization, die area at most 28,442 um2 | 206.55 x 137.70 um die (28,441.9 um2), 200.07 x 133.38 um core | met, fixed at RTL freeze |
| signal layers | M1 to M7, M8 and M9 power only | signals on M2 to M7 | met |
| static IR drop | 3% per rail, SRAMs at Liberty power plus 1.5 mW | VDD 2.65%, VSS 2.71% at SS | met (SRAM power is an estimate) |
| SLVT share | at most 25% of cells | 12.02% | met |
| sustained throughput | 0.75 symbols per cycle per unit | 0.75 (bench run `workload`) | met |
| decision latency | stated bound: 1108 cycles to a block's last beat, 1093 to its first | 996 and 981 cycles (bench run `workload`), every run checked against the bound | met |
| full scan and clock gating | required | 11,475 scan flops in 8 chains, 13 clock gates, scan shift simulation passes | met |
| DRC and LVS | no class of error beyond a stock block's | 0 violations, LVS passes | met (SRAM is a black box) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt, levels and faults not applicable; this run wrote the record) | met |

The SRAM model of the kit has one timing view for all corners and an empty
layout. Its timing, power and IR figures are therefore estimates, and DRC and
LVS see it as a black box.

## Release 1.0

Release 1.0 is commit `df05afd`, tagged `v1.0`. A clean checkout of it gave
SIGNOFF PASS with `make signoff THREADS=8` in run 8, with the figures of run 7
unchanged, and CI passed on it. [doc/release.rst](doc/release.rst) lists what
the release contains and where each hand-off view is built.

## Open items

- The mutant draws leave survivors in the scatter's word-first, phase-mirror
  and mask logic, the second traceback engine's queue, the traceback's group
  close, the reorder's emit condition and the start-state compare of a unit.
  They pass the sign-off bars (26 of 30 and 16 of 20 in run 7). Directed unit
  tests and the arguments for those that cannot change an output are in
  [tb/unit/README.rst](tb/unit/README.rst); the top-level bench does not catch
  them.
- One branch of the output buffer's arbitration (both traceback engines
  writing in the same cycle) is never reached by the top-level bench; see
  [tb/unit/README.rst](tb/unit/README.rst).
- The busy-unit term of the decision latency bound rests on the measured
  128-cycle unit period. The scatter's arbitration does not prove that period
  at block boundaries (see the Latency section of the specification).
- The hand-off views model the functional mode only, and the Liberty views keep
  setup and hold arcs on `rst_n` and `hresetn` that the block's constraints
  waive; [doc/integration.rst](doc/integration.rst) says how to constrain them.
- The IR drop rests on the bump alignment chosen for the lane (50 um grid per
  rail, VSS offset 25 um); a different array needs `scripts/feed_points` and
  the ir check again.

## Using the repository

The test command is

    make ci

which runs the sign-off command's function checks (lock, design, bench, coverage
and mutants), the model cases, the four-state reset simulation, the register
audit, the unit testbenches, the scan checks, the flow through placement, the
floorplan check and its bad inputs, the scan shift simulation of the placed
netlist, the equivalence proof of the placed netlist and `signoff run --early`
on the placed DEF. `.ci/run` calls it one step at a time. `make signoff` builds
every stage to GDS, the hand-off views (`build/mlse/views`: LEF, Liberty at SS
and FF, netlist, SPEF, SDC of both modes) and the picture, runs the project's
own checks on the final layout (the views check and its bad copies among them)
and then the whole sign-off.

The build needs the installed sign-off command `signoff`, the four tools listed
in [tools/README.rst](tools/README.rst) (synthesis, the router, the simulator and
the equivalence checker), OpenROAD for pictures, Verilator, Python 3 with the
klayout module and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`. `build/`
holds every result and is never committed.

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | simulation models of the SRAM and the clock gate |
| `model/` | bit-exact reference model and its case runner |
| `tb/` | top-level testbench, unit testbenches and the project's own checks |
| `tests/cases/` | test inputs written for the project |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | floorplan, power grid, placement, clock tree, routing, finishing and view stages |
| `scripts/` | floorplan, scan, clock, feed point and SLVT scripts |
| `tools/` | every tool command, with versions |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, records and the recorded sign-off figures |
