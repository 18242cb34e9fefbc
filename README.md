# Midleton-ME

Midleton-ME is the motion estimator of a laptop display driver's frame-rate
converter. A 10-bit luma stream is reduced to its top two Gray-coded bit
planes and written to frame memory. Each frame then gets a forward and a
backward pass over 8x8 blocks: eight candidate vectors a block, each refined
over 34 x 12 positions by an XOR-and-count lane array, with occlusion flags in
the backward pass. It is one flat ASAP7 block, `midleton_me`, with a 1.067 GHz
core clock, 13 SRAM macros and full scan.

![Routed layout](doc/images/midleton_me_routed.png)

The block is **not signed off**. The last whole sign-off run (run 13) ended
SIGNOFF OPEN: 27 checks passed, and only the scan ports' functional budgets
stay open, because the locked limits give those ports none (`signoff/pending`).
The outline is frozen at `LANES` = 34 (see `doc/specification.rst`). After the
freeze the RTL changed once, for the findings of a second review
(`doc/design_review.rst`, rows 13 to 16).

## Targets and results

Figures come from the runs named in `runs/README.rst`, at the commit given.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner | 0.937 ns, 3% uncertainty, 5% OCV | setup slack +23.9 ps (sign-off, extracted) | run 13, fe19ca2 |
| Hold, fast corner | 8 ps uncertainty | hold slack +6.0 ps in both modes (sign-off) | run 13, fe19ca2 |
| Port budgets | as the specification gives | met in both modes, except scan ports in functional mode, which the limits do not cover (open) | run 13, fe19ca2 |
| Throughput | at most 128 cycles a block | 96 cycles a block (bench `workload`) | run 13, fe19ca2 |
| Timing at placement | within 5% of the period | worst slack -3.5 ps (ideal clocks) | run 12, 9ad08ee |
| Left-neighbour loop | at most 16 cycles | 13 cycles (`STATUS.LOOP_MAX`) | bench, fab7b4e |
| Placed instances | about 48,000 | 50,197 at `LANES` = 34 | run 13, fe19ca2 |
| Cell list | no off-list instance | 0 of 50,197 | run 13, fe19ca2 |
| SLVT share | at most 32% | 1.93% | run 13, fe19ca2 |
| Starting utilization | 46% in a 3:2 core | 47.4% at the floorplan, core 278.96 x 185.76 um (1.502:1), frozen | run 13, fe19ca2 |
| Routing layers | signals M1 to M7, supply M8 and M9 | held by the floorplan check and sign-off | run 13, fe19ca2 |
| Static IR drop | 2.5% per rail at the bump feeds | 1.98% VDD, 1.34% VSS | run 13, fe19ca2 |
| DRC and LVS | clean | 0 DRC, LVS clean | run 13, fe19ca2 |
| Coverage and mutants | 90% lines and branches | 100% and 100%; mutants 100% and 95% (control) on the default draw; other draws 100% and 95% (seed 1), 86.7% and 90% (seed 2), 86.7% and 80% (seed 3) | runs 16 to 18, cde878e, 559500c and 1885972 |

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
SLVT share with their failing demos.

Other targets:

| Target | Does |
|---|---|
| `make synth` | synthesis with the approved cell list |
| `make place`, `make final` | the layout through placement, or to GDS |
| `make handoff` | routed database, GDS, LEF, Liberty (slow and fast), netlist, SPEF, SDC of both modes, cell-list and Vt reports in `build/handoff` |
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
| `signoff/` | sign-off configuration, locked limits and open items |
| `tools/` | tool commands, synthesis script, versions |
| `runs/` | run table and records |
