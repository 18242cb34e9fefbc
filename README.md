# Midleton-ME

Midleton-ME is the motion estimator of a laptop display driver's frame-rate
converter. A 10-bit luma stream is reduced to its top two Gray-coded bit
planes and written to frame memory. Each frame then gets a forward and a
backward pass over 8x8 blocks: eight candidate vectors a block, each refined
over 34 x 12 positions by an XOR-and-count lane array, with occlusion flags in
the backward pass. It is one flat ASAP7 block, `midleton_me`, with a 1.067 GHz
core clock, 13 SRAM macros and full scan.

![Routed layout](doc/images/midleton_me_routed.png)

Release 1.1 of the block is **signed off** at commit a65b789. It is release 1.0
with one late functional change in the settings crossing, made as a scripted
ECO on the routed layout of 1.0 (see Release 1.1 below). The release run
(run 33), from a clean clone of that commit with an empty build folder,
rebuilt the 1.0 layout from its commit, applied the ECO, and ended SIGNOFF
PASS under `make signoff` and again under
`signoff run signoff/midleton_me.toml --release`, with `[frozen]` holding the
placement, clock tree, pins and outline of 1.0 and every own script of
`make signoff` passing. `signoff/pending` is empty. The outline is frozen at
`LANES` = 34 (see `doc/specification.rst`). The hand-off views come from the
same build by `make handoff` (see `doc/integration.rst`).

## Targets and results

Figures come from the runs named in `runs/README.rst`, at the commit given.
"Release" is run 33 at a65b789, release 1.1 (`runs/19_release.rst`).

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 0.937 ns, 3% uncertainty, 5% OCV | setup slack +100.1 ps (sign-off, extracted) | release |
| Hold, fast corner | 8 ps uncertainty | hold slack +2.4 ps (shift mode, `fabric_rst_n` into its synchronizer); +9.1 ps in functional mode | release |
| Port budgets | as the specification gives, scan ports 40% in functional mode | met in both modes at every corner | release |
| Throughput | at most 128 cycles a block | 96 cycles a block (bench `workload`) | release |
| Timing at placement | within 5% of the period | worst slack -3.5 ps (ideal clocks) | run 12, 9ad08ee |
| Left-neighbour loop | at most 16 cycles | 13 cycles (`STATUS.LOOP_MAX`) | bench, fab7b4e |
| Placed instances | about 48,000 | 48,689 at `LANES` = 34, 3,367 of them hold buffers | release |
| Die area | at most 53,789 um2 | 53,788.9 um2 (283.043 x 190.038 um) | release |
| Cell list | no off-list instance | 0 of 48,689 | release |
| SLVT share | at most 32% | 5.32% | release |
| Starting utilization | 46% in a 3:2 core | 47.4% at the floorplan, core 278.96 x 185.76 um (1.502:1), frozen | release |
| Routing layers | signals M1 to M7, supply M8 and M9 | held by the floorplan check and sign-off | release |
| Static IR drop | 2.5% per rail at the bump feeds | 1.98% VDD, 1.19% VSS | release |
| Power | recorded | 87.3 mW at TT, 65.3 mW of it in the SRAMs | release |
| DRC and LVS | clean | 0 DRC violations in the sampled windows, LVS clean | release |
| Coverage and mutants | 90% lines and branches | 100% and 100%; mutants 100% and 95% (control) on the default draw; on 1.0 only, other draws 100% and 95% (seed 1), 86.7% and 90% (seed 2), 86.7% and 80% (seed 3) | release; other draws `runs/10_mutant_draws.rst` |

## Release 1.1

Signed off at a65b789 by run 33 (`runs/19_release.rst`). What changed from 1.0,
and why:

- A fabric reset while a settings set was on its way cleared the fabric
  side's held set under the core's capture, so the core could take a cleared
  set, or in silicon a mix of cleared and written bits, and start a pass on a
  zero frame size. The held set's clock gate is now closed in a fabric reset
  and the held set has no reset, so the core copy is always a set that the
  fabric side held whole (`doc/interface.rst`, Settings transfer). The
  `fabric_reset` bench run sweeps the reset across a set's window in
  mid-traffic; it fails on 1.0 and passes on 1.1 (`runs/17_settings_reset.rst`).
  A review of the change by a reviewer who had no part in it is in
  `doc/design_review.rst` (rows 17 to 19).
- The change is an ECO on the 1.0 layout (`make eco`, `runs/18_eco.rst`):
  the equivalence of the two syntheses gives 92 differing pins (the gate's
  enable and the 91 held registers' data inputs), 94 gates are added on free
  fill sites and 91 dead gates removed, no other cell moves, and 301 nets are
  rerouted. Timing, power and IR drop are those of 1.0 within a fraction of a
  picosecond and a percent.

Left open in 1.1, besides what stays open from 1.0 below:

- The first `STATUS` copy after a fabric reset shows the core's state from
  the start of the reset, with the current state within 12 fabric cycles
  after it. The interface states this; it was not changed (review finding 18).
- The bench sees the 1.0 fault only as a cleared set, since the simulation
  never mixes bits, and only with the reset at the set's start and the core
  edge late in its period. The other limits of that check are listed in
  `runs/17_settings_reset.rst`.
- The mutant draws other than the default one (seeds 1 to 3) were not run
  again on 1.1.

Release 1.0 stays buildable from its commit. `make base` extracts ecbb974
with `git archive` into `build/base` and builds its layout there, byte for
byte as in its release run. For the whole 1.0 sign-off, check out ecbb974 in
a clean clone and run `make signoff` there.

## Release 1.0

Signed off at ecbb974 by run 26 (`runs/16_release.rst`): every sign-off
check in both modes at the slow, typical and fast corners, with the release
bars, and the project's own scripts (x-check, scan shift of all 16 chains,
floorplan, instance count, cell list, Vt share). The hand-off views of the
same build were read back against flat timing within 1.1 ps at every judged
port (`runs/15_timing_views.rst`). Left open or estimated:

- DRC runs the deck on 116 of the die's 580 windows of 10 um. Two further
  draws on the release build were also clean (run 27), but which windows the
  draws took is not reported, so about half the die may not have been
  checked by the deck.
- 36,102 markers fall in 16 rules that stock blocks break too, which the
  sign-off command reports without judging them.
- The SRAMs have a typical view only, used at every corner with twice the
  cell derate. Timing and power figures through them are estimates.
- Mutants that no test catches stay listed with their reasons in
  `runs/10_mutant_draws.rst`: one in the default draw (a field-store lookup
  stuck at 1, which makes a record leave a cycle earlier), more in other
  draws. They are latencies that the specification leaves
  free, reset values that are overwritten before use, and polarities that an
  edge detector cancels. The reasons rest on reading the RTL, with trace
  comparisons for some, and none is proved.
- Margins: hold +2.7 ps at FF at the reset ports in shift mode and
  +9.1 ps inside the block in functional mode. A chip-level flat run may
  read hold inside the block 4 to 6 ps worse. Static IR drop leaves
  0.52% of the 2.5% on VDD and 1.31% on VSS for the chip level.
- Hold repair leaves 3,367 hold buffers, against about 1,500 planned.
  Their classes and what a fix would gain are in `runs/12_hold_buffers.rst`.

## Using the repository

The tools that the project needs are installed on the build machine:
synthesis, place and route, simulation and equivalence (see `tools/README.rst`
for which tool runs each step), OpenROAD and its flow scripts, Yosys,
Verilator, KLayout, Python 3 and the `signoff` command, which is the
project's sign-off. Only its verdict SIGNOFF PASS counts as signed off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's unit tests, `signoff run --only lock,design,bench,coverage,mutants`,
synthesis and the flow through global placement, the scan shift simulation,
equivalence of the placed netlist with the RTL, `signoff run --early` on the
placed DEF, and the own checks of floorplan, instance count, cell list and
SLVT share with their failing demos, the hold report's failing demo, and the
ECO on the rebuilt 1.0 layout with sign-off's `frozen` check.

Other targets:

| Target | Does |
|---|---|
| `make synth` | synthesis with the approved cell list |
| `make place`, `make final` | a new layout of the current RTL through placement, or to GDS |
| `make base` | the release 1.0 layout, rebuilt from its commit in `build/base` |
| `make eco` | the ECO of the current RTL on the release 1.0 layout, to GDS: the signed-off layout |
| `make handoff` | routed database, GDS, LEF, Liberty (slow and fast), netlist, SPEF, SDC of both modes, cell-list and Vt reports in `build/handoff` |
| `make view-check` | read each timing view back as one cell and compare its ports with flat timing |
| `make equiv NETLIST=...` | equivalence of a netlist with the RTL |
| `make scan-shift SCAN_NETLIST=...` | shift every chain of a stitched netlist |
| `make check-floorplan`, `check-count`, `check-cells`, `check-vt` | own checks |
| `make hold-report` | hold buffers of the final layout by endpoint, start and mode, with the buffers each class still needs (`runs/12_hold_buffers.rst`) |
| `signoff run signoff/midleton_me.toml` | the whole sign-off |

## Layout of the repository

| Folder | Holds |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module a file, top `midleton_me` |
| `model/` | bit-exact reference model and its tests |
| `tb/`, `tests/cases/` | testbench and its generated cases |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan, pins, power grid, scan, clock tree and routing hooks |
| `scripts/` | cell list, own checks and the scan shift bench |
| `signoff/` | sign-off configuration and locked limits |
| `tools/` | tool commands, synthesis script, versions |
| `runs/` | run table and records |
