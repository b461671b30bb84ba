# IRURTZUN-MLSE

IRURTZUN-MLSE is the sequence detector behind the feed-forward equalizer of one
53.125 GBd PAM4 lane. It decides six equalized samples per cycle with six
four-state trellis decoders that use per-survivor decision feedback, and returns
six 2-bit symbols per cycle to the equalizer (west) and to the FEC (east). It is
one flat ASAP7 block with a 900 MHz core clock, a 250 MHz AHB-Lite register
clock and seven 128x64 SRAMs.

![Placed layout](doc/img/layout.png)

The picture shows the placed block of run 3: input banks at the west end of the
north and south edges, survivor banks at the east corners and the output buffer
in the middle of the east edge.

**Status: not signed off.** The RTL, model, testbench, constraints and the flow
through placement are in place; the clock tree, routing and the full sign-off run
are still open.

## Targets

Figures are from commit `9f6b506` unless the row names another run. Runs are
described in [runs/index.rst](runs/index.rst).

| target | required | measured | state |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 33 ps uncertainty | 1.111 ns | +26.7 ps at placement, ideal clock (run 3) | open: no clock tree yet |
| hold at SS and FF, 8 ps uncertainty | met | not judged before the clock tree | open |
| AHB clock hclk | 4.0 ns | met at placement (run 2: +1,386 ps) | open: no clock tree yet |
| scan shift | 10 ns | not timed yet | open |
| west port budgets | 722 ps outside | met at placement (run 2: `west_dec_valid` +119 ps) | open |
| east port budget | 500 ps outside | met at placement (run 2: +256 ps) | open |
| AHB port budgets | 2.0 ns outside | met at placement | open |
| outline | 1.5:1 at 46% starting utilization | 206.55 x 137.70 um die, 46.09% (run 3) | met, not frozen |
| signal layers | M1 to M7, M8 and M9 power only | not routed | open |
| static IR drop | 3% per rail | 2.6% estimate at placement, default activity, all M9 pins fed | open |
| SLVT share | at most 25% of cells | 9.7% (run 3) | met at placement |
| sustained throughput | 0.75 symbols per cycle per unit | 0.75 (bench run `workload`) | met |
| full scan and clock gating | required | 11,500 scan flops in 8 chains, 15 clock gates | met at placement |
| sign-off | SIGNOFF PASS | lock, design, bench pass; `--early` passes on the placed DEF | open |

## Using the repository

The test command is

    make ci

which runs the sign-off command's function checks (lock, design, bench and
mutants), the model cases, the four-state reset simulation, the scan checks, the
flow through placement, the floorplan check, the equivalence proof of the placed
netlist and `signoff run --early` on the placed DEF. `.ci/run` calls it.

The build needs the installed sign-off command `signoff`, the four tools listed
in [tools/README.rst](tools/README.rst) (synthesis, the router, the simulator and
the equivalence checker), OpenROAD for pictures, Verilator, Python 3 and the
ASAP7 platform in `$FLOW_HOME/platforms/asap7`. `build/` holds every result and
is never committed.

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model and its case runner |
| `tb/` | top-level testbench, unit testbenches and the project's own checks |
| `tests/cases/` | test inputs written for the project |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | floorplan, power grid, placement and scan stitching stages |
| `scripts/` | floorplan, scan and SLVT checks |
| `tools/` | every tool command, with versions |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |
