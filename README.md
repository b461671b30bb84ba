# IRURTZUN-MLSE

IRURTZUN-MLSE is the sequence detector behind the feed-forward equalizer of one
53.125 GBd PAM4 lane. It decides six equalized samples per cycle with six
four-state trellis decoders that use per-survivor decision feedback, and returns
six 2-bit symbols per cycle to the equalizer (west) and to the FEC (east). It is
one flat ASAP7 block with a 900 MHz core clock, a 250 MHz AHB-Lite register
clock and seven 128x64 SRAMs. The RTL is frozen at six decoder units. Release
1.1 adds loaded flags for the decision tables, made as an ECO on the routed
database of release 1.0.

![Routed layout](doc/img/layout.png)

The picture shows the routed block of run 7: input banks at the west end of the
north and south edges, survivor banks in the east corners and the output buffer
in the middle of the east edge. It is `make picture` reduced to 700 pixels and
16 colours.

**Status:** release 1.1 is signed off. `make signoff` builds and signs off the
release 1.0 database (configuration `signoff/mlse.toml`) and then the ECO of
release 1.1 on it (`signoff/mlse_eco1.toml`), and gives SIGNOFF PASS for both
in both modes (`func` and `shift`), with the project's own checks passed on
both. Run 10 built both from a clean checkout of commit
`54bea40` with `make signoff THREADS=8 ECO_SIGNOFF_ARGS=--record` in 71
minutes: SIGNOFF PASS for release 1.0 with run 8's record compared, and SIGNOFF
PASS for the ECO, which wrote the ECO's record. Run 11 then signed the ECO off again on commit
`d64c420` with that record compared: SIGNOFF PASS, 30 checks passed.

## Targets

Figures are from the ECO's sign-off in run 9 (commit `05ba8d1`, the ECO built
in the working tree from the 1.0 database of run 7) and are equal in run 10,
the release run of commit `54bea40` from a clean checkout. Runs are described
in [runs/index.rst](runs/index.rst) and [runs/008_eco.rst](runs/008_eco.rst).

| target | required | measured | state |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 33 ps uncertainty | 1.111 ns | +52.6 ps | met |
| hold at SS, TT and FF, 8 ps uncertainty | met | +15.8 ps (FF) | met |
| ECO: setup at SS | at least +47.6 ps (1.0 less 5 ps) | +52.6 ps | met |
| ECO: hold at FF | at least +10.8 ps (1.0 less 5 ps) | +15.8 ps | met |
| ECO: cells added | at most 338 (patch of 304 cells, leaf buffers, a tenth for repair) | 320 | met |
| ECO: nets rerouted | at most 608 (twice the patch) | 563 | met |
| ECO: frozen 1.0 layout | ports, pins, pin order, outline, placement, clock tree | no start cell moved; 28 removed gates and 52 clock tree sinks and buffers listed | met |
| AHB clock `hclk` | 4.0 ns | met in both modes | met |
| scan shift | 10 ns on both clocks | +619 ps setup at SS, +15.8 ps hold at FF | met |
| west port budgets | 722 ps outside | met (sign-off port budgets and skew) | met |
| east port budget | 500 ps outside | met | met |
| AHB port budgets | 2.0 ns outside | met | met |
| port registers within 30 ps of the mean clock arrival | 30 ps | 22.3 ps (5.6 ps in release 1.0) | met |
| outline | 1.5:1 at 46% starting utilization, die area at most 28,442 um2 | 206.55 x 137.70 um die (28,441.9 um2), 200.07 x 133.38 um core | met, fixed at RTL freeze |
| signal layers | M1 to M7, M8 and M9 power only | signals on M2 to M7 | met |
| static IR drop | 3% per rail, SRAMs at Liberty power plus 1.5 mW | VSS 2.71% at SS, the worse rail | met (SRAM power is an estimate) |
| SLVT share | at most 25% of cells | 11.98% | met |
| sustained throughput | 0.75 symbols per cycle per unit | 0.75 (bench run `workload`) | met |
| decision latency | stated bound: 1108 cycles to a block's last beat, 1093 to its first | 996 and 981 cycles (bench run `workload`), every run checked against the bound | met |
| full scan and clock gating | required | 11,523 scan flops in 8 chains, 13 clock gates, scan shift simulation passes | met |
| DRC and LVS | no class of error beyond a stock block's | 0 violations, LVS passes | met (SRAM is a black box) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS for release 1.0 and for the ECO (29 checks passed each; frozen applies to the ECO only) | met |

The SRAM model of the kit has one timing view for all corners and an empty
layout. Its timing, power and IR figures are therefore estimates, and DRC and
LVS see it as a black box.

## Release 1.1

Release 1.1 is release 1.0 (commit `df05afd`) with the loaded flags of the 48
table entries: `STATUS` bit 2 reads 1 once every entry has been written since
the last AHB reset, and a write of `CTRL.enable` = 1 before that ends with
ERROR. The RTL and test change is `eco/loaded_flags.patch`, applied by `make`
to a copy of the locked sources, and `flow/eco.tcl` brings the changed logic
into the routed 1.0 database (see [flow/README.rst](flow/README.rst)). The 1.0
database has no spare cells, so the change could not be made in the metal
layers alone: the ECO placed 320 new cells on free sites and removed 28.

![Region of the ECO](doc/img/eco_region.png)

The second picture frames the cells of the ECO at the south edge, beside the
AHB register logic, with only the wires of the nets that reach them
(`build/eco1/final/region.png`, reduced to 900 pixels and 32 colours).

Release 1.1 is commit `d64c420`, whose build inputs are those of `54bea40`.
Run 10 (clean checkout of `54bea40`) gave SIGNOFF PASS for the 1.0
configuration, with the figures of run 8, and SIGNOFF PASS for the ECO's,
with the frozen check and the ECO's goals passed: 320 cells added, 28 removed,
none moved, 563 nets rerouted, setup +52.6 ps at SS and hold +15.8 ps at FF.
The ECO's DEF was the same file as in run 9. The figures in this README come from run 9 and run 10
([runs/008_eco.rst](runs/008_eco.rst)). [doc/release.rst](doc/release.rst)
lists what the release contains and where each view is built.

## Release 1.0

Release 1.0 is commit `df05afd`. A clean checkout of it gave
SIGNOFF PASS with `make signoff THREADS=8` in run 8, with the figures of run 7
unchanged, and CI passed on it. [doc/release.rst](doc/release.rst) lists what
the release contains and where each hand-off view is built.

## Open items

- Port registers stand 22.3 ps from the mean register arrival after the ECO,
  against 5.6 ps in release 1.0, because the new hclk leaves reach the 48
  flags later than the old leaves reach theirs. It is within the 30 ps limit.
- No test drives the next address phase while a transfer is held by the AHB
  reset. Sign-off allows 12 bench runs, so the release 1.1 tests run inside
  the `registers` run.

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
and mutants), the patched bench of release 1.1 (lock, design and bench), the
model cases, the four-state reset simulation, the register
audit, the unit testbenches, the scan checks, the flow through placement, the
floorplan check and its bad inputs, the scan shift simulation of the placed
netlist, the equivalence proof of the placed netlist and `signoff run --early`
on the placed DEF. `.ci/run` calls it one step at a time. `make signoff` builds
every stage to GDS, the hand-off views (`build/mlse/views`: LEF, Liberty at SS
and FF, netlist, SPEF, SDC of both modes) and the picture, runs the project's
own checks on the final layout (the views check and its bad copies among them)
and then the whole sign-off, and does the same for the ECO of release 1.1
(`build/eco1`).

The build needs the installed sign-off command `signoff`, the four tools listed
in [tools/README.rst](tools/README.rst) (synthesis, the router, the simulator and
the equivalence checker), OpenROAD for pictures, Verilator, Python 3 with the
klayout module, the `patch` command and the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`. The ECO's patch script runs in a Python
environment that `make` creates in `build/pyenv` with the package python-sat. `build/`
holds every result and is never committed.

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | simulation models of the SRAM and the clock gate |
| `model/` | bit-exact reference model and its case runner |
| `tb/` | top-level testbench, unit testbenches and the project's own checks |
| `tests/cases/` | test inputs written for the project |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | floorplan, power grid, placement, clock tree, routing, finishing, view and ECO stages |
| `eco/` | patches of changes after release 1.0 |
| `scripts/` | floorplan, scan, clock, feed point, SLVT and ECO patch scripts |
| `tools/` | every tool command, with versions |
| `signoff/` | sign-off configurations of release 1.0 and of the ECO, and the locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, records and the recorded sign-off figures |
