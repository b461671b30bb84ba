# IRURTZUN-MLSE

IRURTZUN-MLSE is the sequence detector behind the feed-forward equalizer of one
53.125 GBd PAM4 lane. It decides six equalized samples per cycle with six
four-state trellis decoders that use per-survivor decision feedback, and returns
six 2-bit symbols per cycle to the equalizer (west) and to the FEC (east). It is
one flat ASAP7 block with a 250 MHz AHB-Lite register clock and seven 128x64
SRAMs. Releases 1.0 to 1.3 run the core clock at 900 MHz, release 2.0 is a 1
GHz grade, and release 3.0 is the same 1 GHz grade in a tall outline for a
column of abutted slots. The head builds both 1 GHz parts from the same RTL,
constraints and flow: `mlse_1g_tall` (137.70 x 206.55 um, release 3.0) and
`mlse_1g` (206.55 x 137.70 um, release 2.0). The RTL is frozen at six
decoder units.

![Routed layout of the tall part](doc/img/layout_tall.png)

The picture shows the routed tall part of release 3.0 (run 49): the four
input banks stacked at the west edge around the west ports, the survivor banks
in the east corners and the output buffer in the middle of the east edge,
where every port but the west ones enters. It is
`make build/mlse_tall/final/mlse.png` reduced to 700 pixels and 16 colours
(ImageMagick's `convert -resize 700x700 -colors 16`).

**Status:** release 3.0, the tall part, is signed off. `make signoff` builds
the wide part of release 2.0 to GDS and views and checks that its DEF is run
38's, then builds the tall part to GDS and views, runs the project's own checks
on it and signs it off with `signoff/mlse_1g_tall.toml`. Run 49, a clean
checkout of `1fa6ac2` with the locked limits beside it, ran `make signoff
THREADS=8 SIGNOFF_ARGS=--record`: the wide part gave run 38's DEF (sha
d03eab36), every own check passed and sign-off ended `SIGNOFF PASS mlse_1g_tall: 28 passed` with the four
goals met, in 80 minutes for the whole call. Release 3.0 is commit
`a810ccd`, which adds the run's record to `runs/signoff.csv`; its build
inputs are those of `1fa6ac2`. No sign-off item is pending (there is no
`signoff/pending`), and `tb/pending` holds only its locked row `*`. CI
(`.ci/run`, three lanes) was not run in this session on release 3.0; its last
pass was 36 minutes on release 2.0, and it now also takes both parts through
placement ([runs/015_tall_outline.rst](runs/015_tall_outline.rst)).

## Targets

Figures are from run 49, the release run of the tall part from a clean
checkout of `1fa6ac2` (release 3.0 is `a810ccd`, which adds its
record). Runs are described in [runs/index.rst](runs/index.rst) and
[runs/015_tall_outline.rst](runs/015_tall_outline.rst); the targets of release
2.0 are in its section below.

| target | required | measured | state |
|---|---|---|---|
| outline | 137.70 x 206.55 um, 28,442 um2 at most | 137.70 x 206.55 um (28,442 um2) | met |
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 33 ps uncertainty | 1.000 ns, and at least +10 ps | +27.3 ps | met |
| hold at SS, TT and FF, 8 ps uncertainty | at least +10 ps at FF | +11.6 ps (FF) | met |
| power on the workload at SS (`+period_ns=1.0`) | at most 59.5 mW | 58.89 mW | met |
| cell area, spare cells included | at most 10,680 um2 | 10,101.4 um2 | met |
| clock insertion of `clk` at SS, router's extraction (own check) | mean at most 300 ps | 263.0 ps (latest register 268.5 ps); sign-off's mean 261.8 ps | met |
| hold buffers on functional paths (own check) | at most 1,000, scan hops and SRAM inputs apart | 696 (69 on SRAM inputs and 534 on scan hops apart) | met |
| register arrivals on `clk`, gated and free leaves (own report) | stated | SS: gated 262.9 ps mean (256.8 to 268.5), free 263.8 ps (219.2 to 267.7, the six block-start flags 11 to 24 ps early by design) | stated |
| pins | west and east edges only, by the pin plan | 63 on the west edge, 116 on the east, none north or south; every pin in its group, order and place (floorplan check); the LEF equals `doc/pins_tall.tsv` (views check) | met |
| abutment with the copies above and below (own rule, run by sign-off's drc) | no marker; fails on a shape moved onto, across or just inside the edge | 0 markers; the six cases behave as required | met |
| spare cells | at least 1% of the placed cells, no row point over 20 um from a cluster | 1,128 cells (1.66%), 19.17 um | met |
| port registers within 30 ps of the mean clock arrival | 30 ps | 7.7 ps (sign-off, worst over the corners: `hclk` at FF) | met |
| static IR drop | 3% per rail, SRAMs at Liberty power plus 1.5 mW | VSS 1.69%, VDD 1.85% at SS | met (SRAM power is an estimate) |
| SLVT share | at most 25% of cells | 18.77% (12,755 of 67,955 cells) | met |
| scan shift | through every chain | 8 chains: 7 of 1,581 or 1,582 flops on `clk`, 453 on `hclk`; shift simulation passes | met |
| four-state reset | no control output unknown after the resets | passes on the RTL and on the final netlist | met |
| coverage and mutants | sign-off's bars | 100% of lines, 99.68% of branches; mutants 90% and 80% in control logic | met |
| floorplan check of each part | passes | tall: 15 passed; wide: 15 passed (run 49) | met |
| the wide part of release 2.0 | unchanged or signed off again | the DEF of run 38 again (sha d03eab36) | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS mlse_1g_tall: 28 passed | met |

The SRAM model of the kit has one timing view for all corners and an empty
layout. Its timing, power and IR figures are therefore estimates, and DRC and
LVS see it as a black box.

## Release 3.0

Release 3.0 is the 1 GHz grade of release 2.0 in a slot 137.70 um wide and
206.55 um tall, for an eight-lane DSP that stacks each lane's fourteen
detectors in one column of abutted slots between the equalizer and the FEC,
with its register bus, test access, clocks and resets in a channel between the
column and the FEC. The function, clocks, port budgets and RTL are those of
release 2.0. The floorplan, pin plan, power grid and spare grid were drawn for
the new aspect, and what differs by outline is in one file for each part
(`flow/parts`). The plan, its baseline and its review are the specification's
Tall outline section and rows R56 to R65 of
[doc/design_review.rst](doc/design_review.rst); the runs are in
[runs/015_tall_outline.rst](runs/015_tall_outline.rst).

- The input banks stand in one column at the west edge, pins east, two north
  and two south of the west ports and the input stage; the survivor banks and
  the output buffer keep their east places. Every port but the west ones is on
  the east edge, where the channel runs, each interface in the bit order of
  release 1.1; `clk` enters there 18 um above the middle.
- The M9 straps stop at the core, 2.16 um inside the north and south edges, so
  that no shape meets a copy above or below. `rules/abutment.drc` checks that
  in sign-off's drc. The feed points are the lane's bump array aligned to the
  slot's lower-left corner: 15 VDD and 12 VSS points.
- The baseline (run 39) met every target but power, 59.52 mW against 59.5 mW:
  the tall outline's clock tree was 13 levels deep against 9 and cost 0.66 mW
  more. The tall part prices power from its clock tree stage on (1% of power
  weighed as 1% of area in every later repair), which brought the candidate
  (run 47) to 59.12 mW. Its first release run (run 48) failed sign-off's
  routing check: the stacked input banks abutted, and the lowest pin of each
  upper bank lay within M4 spacing of the bank below. The banks of each pair
  now stand 0.432 um apart, and the release layout (run 49) takes 58.89 mW.

| figure | release 2.0 (wide, run 38) | baseline (tall, run 39) | release 3.0 (tall, run 49) |
|---|---|---|---|
| setup at SS (sign-off) | +36.1 ps | +32.1 ps | +27.3 ps |
| hold at FF (sign-off) | +12.2 ps | +10.6 ps | +11.6 ps |
| power on the workload at SS | 59.02 mW | 59.52 mW | 58.89 mW |
| cell area | 10,081.6 um2 | 10,120 um2 | 10,101.4 um2 |
| routed signal wire | 389,925 um | 378,447 um | 377,497 um |
| scatter, survivor, gather buses (longest net) | 26,361, 5,873, 3,114 um (194.8 um) | 29,586, 5,323, 3,477 um (156.2 um) | 24,894, 5,230, 3,312 um (147.4 um) |
| mean insertion of `clk` at SS, router's extraction | 242.7 ps | 262.7 ps | 263.0 ps |
| hold buffers: functional, SRAM inputs, scan hops | 595, 39, 375 | 493, 303, 529 | 696, 69, 534 |
| IR drop at SS, VSS and VDD | 2.12%, 1.92% | 1.70%, 1.87% | 1.69%, 1.85% |
| SLVT share | 21.74% | 21.24% | 18.77% |
| worst setup path | add-compare-select loop, `g_unit[4]` decision 0 to metric 30 | add-compare-select loop | add-compare-select loop, `g_unit[0]` decision 0 to metric 8 |

Power by group, from `scripts/power_breakdown` on sign-off's per-instance power
(SRAMs with their added 1.5 mW each):

| group | release 2.0 (run 38) mW | baseline (run 39) mW | release 3.0 (run 49) mW |
|---|---|---|---|
| seven SRAMs (estimate) | 30.323 | 30.315 | 30.316 |
| decoder units' logic | 11.765 | 11.479 | 11.781 |
| registers (internal power, clock pins included) | 8.972 | 8.955 | 8.910 |
| clock tree buffers | 4.193 | 4.857 | 4.536 |
| setup and design repair | 2.890 | 3.010 | 2.395 |
| hold buffers (functional, SRAM inputs, scan hops) | 0.144 | 0.175 | 0.194 |
| clock gates | 0.206 | 0.206 | 0.206 |
| other logic (scatter, traceback, reorder, input, control, registers, ports) | 0.480 | 0.480 | 0.506 |
| port buffers and spare cells | 0.043 | 0.044 | 0.043 |
| all but taps and fill | 59.017 | 59.522 | 58.887 |

In the release layout the tree came out with 11 levels and 1,223 buffers for
`clk` (run 39: 13 and 1,330), and repair needed fewer cells; the candidate
with abutted banks (run 47) had read 59.117 mW. The lane must balance its
clock to the tall part's insertion and take its views and pin table
([doc/integration.rst](doc/integration.rst)).

## Release 2.0

Release 2.0 is a faster speed grade of the same block, for lanes whose DSP
runs the detector at 1 GHz: the function of release 1.3 (`STATUS.error`
included), the outline, every pin and the supply feed points of release 1.1,
and the spare clusters of release 1.2, built from RTL by the full flow at
1.000 ns. The west ports get 650 ps outside and the east port 450 ps. The
release 1.3 RTL patch is folded into `rtl/`, and the benches are those that
the patch left, now locked. The plan, its baseline and its review are the
specification's Speed grade section and rows R46 to R55 of
[doc/design_review.rst](doc/design_review.rst); the runs are in
[runs/014_speed_grade.rst](runs/014_speed_grade.rst).

The baseline (run 26: the folded RTL with the release 1.3 flow at 1.000 ns)
missed setup by 6.4 ps after routing, all of its 100 worst endpoints on the
paths from each unit's block-start flag, on a free leaf, into its
add-compare-select registers behind the unit's clock gate. Four changes act
at the causes that its reports showed, and the add-compare-select loop keeps
its logic:

- The clock tree is built from SLVT buffers within a 20 ps skew bound (RVT
  and 40 ps before): the mean insertion of `clk` falls from 349.0 to 242.7 ps,
  so the 5% derate takes less from every path.
- Each unit's block-start flag is clocked from a buffer of its own, 12 to 26
  ps ahead of its unit's add-compare-select registers, by the procedure that
  places the SRAM clocks.
- Synthesis gives the units' local tables no clock gate of its own. Behind
  two RVT gates, against the one of the branch metric registers that read
  them, they arrived 5 to 10 ps early at FF, where the tree balanced at SS
  does not track the gates, and their paths took 765 hold buffers. Hold is
  repaired once, on the global routes, with a margin of 12 ps derived endpoint
  by endpoint.
- The M6 and M7 straps run at 5.4 um in place of 10.8 um: the baseline's drop
  (2.87%) peaked at the SRAMs, which the sparser straps reached with one or two
  via stacks of each net.

| figure | release 1.2 / 1.3 (900 MHz, run 25) | baseline at 1 GHz (run 26) | release 2.0 (run 38) |
|---|---|---|---|
| setup at SS (period) | +41.7 ps (1.111 ns) | -6.4 ps (router's extraction) | +36.1 ps (1.000 ns) |
| hold at FF | +15.5 ps | +17.5 ps (router's extraction) | +12.2 ps |
| power on the workload at SS | 51.98 mW | 58.21 mW | 59.02 mW |
| cell area (cells less SRAMs and taps) | 9,877.4 um2 | about 10,050 um2 | 10,081.6 um2 |
| mean insertion of `clk` at SS, router's extraction | 344.2 ps | 349.0 ps | 242.7 ps |
| hold buffers: functional, SRAM inputs, scan hops | 2,115, 506, 820 | 2,057, 1,081, 799 | 595, 39, 375 |
| IR drop at SS, VSS and VDD | 2.66%, 2.57% | 2.87%, 2.81% | 2.12%, 1.92% |
| SLVT share | 13.29% | 18.57% | 21.74% |
| worst setup path | not recorded | block-start flag into the add-compare-select registers | add-compare-select loop, `g_unit[4]` decision 0 to metric 30 |

Power by group, from `scripts/power_breakdown` on sign-off's per-instance power
(SRAMs with their added 1.5 mW each):

| group | baseline (run 26) mW | release 2.0 (run 38) mW |
|---|---|---|
| seven SRAMs (estimate) | 30.325 | 30.323 |
| decoder units' logic | 11.571 | 11.765 |
| registers (internal power, clock pins included) | 9.062 | 8.972 |
| clock tree buffers | 3.384 | 4.193 |
| setup and design repair | 2.686 | 2.890 |
| hold buffers (functional, SRAM inputs, scan hops) | 0.592 | 0.144 |
| clock gates | 0.117 | 0.206 |
| other logic (scatter, traceback, reorder, input, control, registers, ports) | 0.431 | 0.480 |
| port buffers and spare cells | 0.040 | 0.043 |
| all but taps and fill | 58.207 | 59.017 |

The SLVT tree adds 0.14 mW of leakage at SS and its faster edges some
switching; the hold buffers that go take 0.45 mW back. The lane must balance
its clock to the new insertion and take the new Liberty views
([doc/integration.rst](doc/integration.rst)).

### Targets of release 2.0

The figures of the wide part are from run 38, the release run of commit `982481e` from a clean
checkout (release 2.0 is `9948df3`, which adds its record). Runs are
described in [runs/index.rst](runs/index.rst) and
[runs/014_speed_grade.rst](runs/014_speed_grade.rst).

| target | required | measured | state |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 33 ps uncertainty | 1.000 ns, and at least +10 ps (release 2.0) | +36.1 ps | met |
| hold at SS, TT and FF, 8 ps uncertainty | at least +10 ps at FF (release 2.0) | +12.2 ps (FF) | met |
| power on the workload at SS (`+period_ns=1.0`) | at most 59.5 mW | 59.02 mW | met |
| cell area, spare cells included | at most 10,680 um2 | 10,081.6 um2 | met |
| clock insertion of `clk` at SS, router's extraction (own check) | mean at most 300 ps | 242.7 ps (latest register 269.0 ps); sign-off's mean 242.5 ps | met |
| hold buffers on functional paths (own check) | at most 1,000, scan hops apart | 595 (39 on SRAM inputs and 375 on scan hops apart) | met |
| register arrivals on `clk`, gated and free leaves (own report) | stated | SS: gated 242.1 ps mean (233.2 to 269.0), free 249.6 ps (201.7 to 260.0, the six block-start flags 12 to 26 ps early by design) | stated |
| spare cells | at least 1% of the placed cells, no row point over 20 um from a cluster | 1,200 cells (1.77%), 18.97 um | met |
| outline and pins | those of release 1.1 | die 206.55 x 137.70 um, 181 pins and 499 shapes as in release 1.1 | met |
| AHB clock `hclk` | 4.0 ns | met in both modes | met |
| scan shift | 10 ns on both clocks | met in the shift mode; shift simulation through all 8 chains | met |
| west port budgets | 650 ps outside | met (sign-off port budgets and skew) | met |
| east port budget | 450 ps outside | met | met |
| AHB port budgets | 2.0 ns outside | met | met |
| port registers within 30 ps of the mean clock arrival | 30 ps | 17.8 ps (sign-off, worst over the corners: `clk` at SS) | met |
| signal layers | M1 to M7, M8 and M9 power only | signals on M2 to M7 | met |
| static IR drop | 3% per rail, SRAMs at Liberty power plus 1.5 mW | VSS 2.12%, VDD 1.92% at SS | met (SRAM power is an estimate) |
| SLVT share | at most 25% of cells | 21.74% (14,749 of 67,852 cells) | met |
| sustained throughput | 0.75 symbols per cycle per unit | 0.75 (bench run `workload` at 1.0 ns) | met |
| decision latency | stated bound: 1108 cycles to a block's last beat, 1093 to its first | 996 and 981 cycles (bench run `workload`), every run checked against the bound | met |
| full scan and clock gating | required | 11,524 scan flops in 8 chains (7 of 1,581 or 1,582 on `clk`, 453 on `hclk`), 473 clock gates (13 in the RTL, 460 from synthesis), scan shift simulation passes | met |
| four-state reset | no control output unknown after the resets | passes on the RTL and on the final netlist | met |
| coverage and mutants | sign-off's bars | 100% of lines, 99.68% of branches; mutants 90% and 80% in control logic | met |
| DRC and LVS | no class of error beyond a stock block's | 0 violations, LVS passes | met (SRAM is a black box) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | met |

The SRAM model of the kit has one timing view for all corners and an empty
layout. Its timing, power and IR figures are therefore estimates, and DRC and
LVS see it as a black box.

## Releases

| release | grade | outline (um) | commit | sign-off configuration | rebuild from a checkout of the commit |
|---|---|---|---|---|---|
| 3.0 | 1 GHz | 137.70 x 206.55 | `a810ccd` | `signoff/mlse_1g_tall.toml` | `make signoff` (both parts; the tall part's views in `build/mlse_tall/views`) |
| 2.0 | 1 GHz | 206.55 x 137.70 | `9948df3` | `signoff/mlse_1g.toml` | `make signoff` (views in `build/mlse/views`) |
| 1.3 | 900 MHz | 206.55 x 137.70 | `22b89a0` | `signoff/mlse_eco2.toml`, with the base on `signoff/mlse.toml` | `make signoff` (the 1.2 base, then the ECO; views in `build/eco2/views`) |
| 1.2 | 900 MHz | 206.55 x 137.70 | `9dc5aa2` | `signoff/mlse.toml` | `make signoff` |
| 1.1 | 900 MHz | 206.55 x 137.70 | `d64c420` | `signoff/mlse_eco1.toml` | `make signoff` (1.0, then the ECO) |
| 1.0 | 900 MHz | 206.55 x 137.70 | `df05afd` | `signoff/mlse.toml` | `make signoff` |

[doc/release.rst](doc/release.rst) gives what each release contains and
where its views are built. Each commit carries its own limits; with the lock
of a later release beside it, an older checkout rebuilds in full and passes
every check but the lock.

## Release 1.3

Release 1.3 (commit `22b89a0`) added `STATUS.error`, bit 3 of STATUS: every
ERROR response sets it, a write of 1 to bit 3 clears it, a new ERROR wins over
a clear at the same edge and the AHB reset wins over both
([doc/interface.rst](doc/interface.rst), and the specification's Error flag).
Rows R40 to R45 of [doc/design_review.rst](doc/design_review.rst) give the
faults that a review found in its text and their tests. It was made as a
metal-only ECO on spare cells of the routed release 1.2 base: nine spares of
cluster `c5r0` took its gates and flop, 24 nets were routed again on M2 to M5,
and M1, V5 and M6 to M9 kept the masks of release 1.2
([runs/013_spare_eco.rst](runs/013_spare_eco.rst)). Its RTL and bench patches
and its gate-level patch are in its commit; from release 2.0 the function is
part of the RTL, and the spare stage takes any gate-level patch on any routed
base ([eco/README.rst](eco/README.rst)).

## Release 1.2

Release 1.2 takes power and area out of the block of release 1.1 without a
change of function or footprint. The loaded flags of release 1.1 are folded
into the RTL and the benches, and the block is built from RTL by the full
flow. Against run 12, the 1.1 RTL built by the 1.1 flow, four changes act at
the causes that its breakdown showed:

- The scan chains are stitched again leaf by leaf once the clock tree stands.
  Half of the scan hops had crossed leaves and taken 4,543 hold buffers; 820
  remain.
- Synthesis gates the clocks of register groups of 8 bits or more that share
  an enable (520 gates over 5,512 bits), with a price on power, in place of
  their hold multiplexers. The floorplan connects the gates' test enables to
  `scan_en`.
- Setup repair keeps 15 ps in hand in place of 30 ps, from the measured
  difference between the router's estimate and sign-off, and gives the slack
  above it back in smaller cells and higher threshold voltages. Hold repair
  keeps its 20 ps.
- Each SRAM is clocked from the tree level whose arrival is nearest 40 ps ahead
  of the registers, which their 318 ps of input setup slack allows, so their
  inputs need fewer hold buffers.

The base also carries 50 clusters of spare cells, and the outline and every
pin are drawn from release 1.1. The plan, its review (rows R30 to R39 of
[doc/design_review.rst](doc/design_review.rst)) and each step are in the
specification's Power and area recovery and in
[runs/010_recovery.rst](runs/010_recovery.rst).

| group | 1.1 (run 12) mW | 1.1 (run 12) um2 | 1.2 (run 20) mW | 1.2 (run 20) um2 |
|---|---|---|---|---|
| decoder units' logic | 10.294 | 4,643.2 | 9.701 | 4,111.2 |
| registers (internal power, clock pins included) | 9.837 | 4,202.5 | 8.165 | 4,202.5 |
| clock tree buffers | 3.372 | 103.2 | 2.858 | 160.1 |
| clock gates | 0.008 | 3.4 | 0.092 | 139.9 |
| setup and slew repair | 2.371 | 392.9 | 1.834 | 287.2 |
| hold buffers on scan hops | 0.399 | 366.7 | 0.063 | 68.2 |
| hold buffers on functional paths | 0.133 | 76.2 | 0.317 | 172.3 |
| hold buffers on SRAM inputs | 0.088 | 66.1 | 0.063 | 43.2 |
| other logic (scatter, traceback, reorder, input, control, register block) | 0.419 | 736.9 | 0.413 | 528.3 |
| port buffers | 0.038 | 13.5 | 0.036 | 12.9 |
| spare cells and their ties | 0.000 | 0.0 | 0.001 | 151.6 |
| seven SRAMs (estimate) | 28.442 | 2,528.1 | 28.435 | 2,528.1 |
| all but taps and fill | 55.401 | 10,604.6 standard cells | 51.978 | 9,877.4 standard cells |

Run 12 is the function and flow of release 1.1, rebuilt in full; release 1.1
itself, an ECO on release 1.0, signed off at 55.19 mW and 10,595.8 um2. The
groups come from `scripts/power_breakdown` on sign-off's per-instance power.
Register power includes the registers' clock pins, and the clock tree's power
includes the charge of every clock net.

### Spare cells

The base has 1,200 spare cells with 250 tie cells, 151.6 um2 in all, in 50
clusters on a grid of 9 columns and 6 rows, 22.23 um apart, less the four
grid points that fall on SRAMs. Each cluster holds 2 scan flops, 6 inverters,
2 buffers, 3 NAND2, 4 NOR2, 2 AOI21, and one each of OAI21, AOI22, OAI22, XOR2
and AO22, weighted by the cells that the release 1.1 patch would have needed.
No point of the rows is farther than 18.97 um from a cluster. The spares are
fixed and held, with every input tied and every output open, and the spare
flops sit on no clock leaf and no scan chain. So a small change can be made in
the metal layers alone; the specification's Spare cells says how to connect
each kind, and the floorplan check counts the spares and their reach.

![Spare clusters](doc/img/spares.png)

The picture shows the clusters (small boxes) on the placed block with the
SRAMs (`make spares-picture`, reduced to 700 pixels and 16 colours (ImageMagick's `convert -resize 700x700 -colors 16`)).

## Release 1.1

Release 1.1 is commit `d64c420`: release 1.0 with the loaded flags of the 48
table entries (`STATUS` bit 2, and an enable refused until every entry has been
written), made as an ECO on the routed database of release 1.0, which had no
spare cells. It signed off in run 10 with setup +52.6 ps at SS and hold +15.8
ps at FF, 55.19 mW and 10,595.8 um2 ([runs/008_eco.rst](runs/008_eco.rst)).

## Release 1.0

Release 1.0 is commit `df05afd`. A clean checkout of it gave SIGNOFF PASS with
`make signoff THREADS=8` in run 8, and CI passed on it.

## Open items

- The tall part prices power in its clock tree stage and the repairs after it
  (`clock.price_power` in its part file), a flow setting that the wide part
  does not take: applying it there would change the layout of release 2.0 and
  need it signed off again. The requirement keeps flow stages shared and only
  outline data apart by part, so this stays open (R64).
- Power of the tall part is 58.89 mW against the goal of 59.5 mW, 0.61 mW in
  hand (release 2.0: 0.48 mW). Its clock tree is 11 levels deep against 9 in
  the wide part and costs 0.34 mW more (0.66 mW in the baseline); the tree's
  depth follows the placement and was not set by a constraint (runs 39 to 49).
  The SRAMs take 30.32 mW, an estimate.
- Hold of the tall part is +11.6 ps at FF (from a traceback queue register
  into `g_unit[2]`'s `out_step[3]`) against the goal of +10 ps. The repair
  margin of 12 ps was compared again on this part's build: the 1% worst hold
  ends within 30 ps lose 2.42 ps from the global routes to the routed wires
  (run 49; 2.37 ps in run 39), and sign-off read the worst end 0.3 ps below
  the router's extraction (1.8 ps in run 39, at an input of IB0).
- The SRAM clock leads follow the tree: in the tall baseline the input banks'
  inputs took 303 hold buffers with leads of 12 to 29 ps at FF, in the release
  layout 69 with 19 to 35 ps (wide part: 39). The clock stage picks among the
  tree levels above each SRAM's nearest leaf; a lead target of 70 ps chose the
  same levels (run 40).
- The router's own check passed the abutted input banks whose pin spacing
  sign-off's routing check failed (run 48); that check runs only in a whole
  sign-off, not in CI.
- IR was judged with the lane's bump array aligned to each slot. If the lane
  aligns it to the column, slot k sees it shifted by 6.55k um (mod 50); that
  case was not analysed (R56).
- The abutment rule checks every metal and via layer at the north and south
  edges against half the layer's largest spacing and against the copy above;
  front-end layers are not checked, and the kit's deck was not run on two
  stacked copies. The SRAMs have no layout; their outlines lie 2.16 um inside
  the edges (R61).
- The mean clock insertion of `clk` is 263.0 ps at SS in the tall part and
  242.7 ps in the wide part (router's extraction): a lane must balance its
  clock to the part that it takes ([doc/integration.rst](doc/integration.rst)).
- The scan chains of the tall part keep the ports and lengths of release 2.0
  (seven `clk` chains of 1,581 or 1,582 flops, the `hclk` chain of 453,
  inverted), but the order of the flops differs, so test patterns must be
  generated from its netlist.
- CI was not run on release 3.0 in this session; with both parts through
  placement it is expected near its last time of 36 minutes (aim 20 minutes,
  limit 45). Each simulator build of the locked bench takes about 17 GB and 9
  minutes in one compiler process, so the bench and the coverage check run one
  after the other.
- Each unit's block-start flag is clocked 11 to 24 ps ahead of its unit's
  add-compare-select registers in the tall part (12 to 26 ps in the wide one)
  by a lead set at SS on each build's tree; the clock stage reports it.
- The worst setup path is the add-compare-select loop itself; a faster grade
  would need the loop's arithmetic restructured.
- The 900 MHz limits and configurations are no longer in the head: release 1.3
  rebuilds from its own commit, whose lock check fails against a later lock
  beside it, as the older releases' did before.
- The gate-level patch of a metal-only change is written by hand against the
  base's net names; no tool computes a spare-cell patch. On the release 3.0
  base only the spare stage's bad case runs.
- Sign-off allows 12 bench runs, so the tests of releases 1.1 and 1.3 run
  inside the `registers` and `ahb_reset` runs.
- The mutant draws leave survivors in the scatter's word-first, phase-mirror
  and mask logic, the second traceback engine's queue, the traceback's group
  close, the reorder's emit condition and the start-state compare of a unit.
  They pass the sign-off bars. Directed unit tests and the arguments for those
  that cannot change an output are in [tb/unit/README.rst](tb/unit/README.rst);
  the top-level bench does not catch them.
- One branch of the output buffer's arbitration (both traceback engines
  writing in the same cycle) is never reached by the top-level bench; see
  [tb/unit/README.rst](tb/unit/README.rst).
- In the bench, a `STATUS.error` set one edge early, in the address phase of
  the refused transfer, is caught by the register unit bench only, and the
  flag's 0 during a refused enable's wait state after a clear cannot be seen
  at the ports; the unit bench checks both on the flag register.
- The busy-unit term of the decision latency bound rests on the measured
  128-cycle unit period. The scatter's arbitration does not prove that period
  at block boundaries (see the Latency section of the specification).
- The hand-off views model the functional mode only, and the Liberty views keep
  setup and hold arcs on `rst_n` and `hresetn` that the block's constraints
  waive; [doc/integration.rst](doc/integration.rst) says how to constrain them.
- The spare flops are kept off the scan chains because the scan stitcher
  skips every flop whose name starts with `spare_`; a functional flop given
  such a name would be left off a chain too. The farthest point of the rows
  lies 19.17 um from a cluster in the tall part (18.97 um in the wide part),
  inside the 20 um bound, so a floorplan change must check the reach again.

## Using the repository

The test command is

    make ci

which runs, in three lanes side by side, the sign-off command's function
checks (lock, design and bench in one run and coverage after it in the first
lane, mutants in the second), and
the model cases, the four-state reset simulation, the register audit, the unit
testbenches, the scan checks and their bad netlists, the tall part through
placement, its floorplan check and bad inputs, the scan shift simulation and
the four-state reset simulation of its placed netlist, the equivalence proof
of its placed netlist and `signoff run --early` on its placed DEF, then the
same flow, floorplan checks, equivalence proof and early sign-off for the wide
part (`ci-wide`), one after another. Every bench run is at 1.000 ns. `.ci/run`
runs the same steps lane by lane and counts them (`make -s ci-lanes` lists the
lanes).

`PART` picks the part of a build: `mlse_1g_tall` (the default, release 3.0)
or `mlse_1g` (release 2.0); each has its file in `flow/parts` and its build
folder (`build/mlse_tall`, `build/mlse`). `make signoff` builds the wide part
to GDS and views and compares its DEF with run 38's, then builds the tall part
to GDS, the hand-off views (`build/mlse_tall/views`: LEF, Liberty at SS and FF,
netlist, SPEF, SDC of both modes) and the picture, runs the project's own
checks on its final layout (the views check against `doc/pins_tall.tsv` and
its bad copies, scan shift, four-state reset of the final netlist, the
floorplan check with the pin plan and the spare cells, SLVT share, the grade's
insertion and hold-buffer targets and their bad copies, the final layout's
clock and path report, the bus report, the abutment rule and its bad copies,
the spare stage's bad patch) and then the whole sign-off. `make grt-report`
groups the worst paths and the clock arrivals at global route. `make eco2`
makes a metal-only change on the spare cells of the routed base, and `make
eco-base` and `make eco` a functional ECO on free sites of a kept routed base
([flow/README.rst](flow/README.rst)).

The build needs the installed sign-off command `signoff`, the four tools listed
in [tools/README.rst](tools/README.rst) (synthesis, the router, the simulator and
the equivalence checker), OpenROAD for pictures, KLayout, Verilator, Python 3
with the klayout module and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.
The older ECO stage's patch script runs in a Python environment that `make`
creates in `build/pyenv` with the package python-sat. `build/` holds every
result and is never committed.

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | simulation models of the SRAM and the clock gate |
| `model/` | bit-exact reference model and its case runner |
| `tb/` | top-level testbench, unit testbenches and the project's own checks |
| `tests/cases/` | test inputs written for the project |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | floorplan, power grid, placement, spare cells, clock tree, routing, finishing, view, report and ECO stages; `flow/parts` holds the settings of each part |
| `rules/` | the abutment rule that sign-off's drc runs on the tall part |
| `eco/` | the format of a gate-level patch for a metal-only change |
| `scripts/` | part settings, floorplan, scan, clock, grade target, margin, pin table, power breakdown, feed point, SLVT, ECO patch, DEF splice and layer count scripts |
| `tools/` | every tool command, with versions |
| `signoff/` | sign-off configurations of both parts with the release goals, and the locked limits of the grade and of the tall part |
| `doc/` | specification, interface, integration notes, release notes, design review, pin tables of release 1.1 and of the tall part |
| `runs/` | run table, records and the recorded sign-off figures |
