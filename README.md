# Midleton-ME

Midleton-ME is the motion estimator of a laptop display driver's frame-rate
converter. A 10-bit luma stream is reduced to its top two Gray-coded bit
planes and written to frame memory. Each frame then gets a forward and a
backward pass over 8x8 blocks: eight candidate vectors a block, each refined
over 34 x 12 positions by an XOR-and-count lane array, with occlusion flags in
the backward pass. It is one flat ASAP7 block, `midleton_me`, with a 1.067 GHz
core clock, 13 SRAM macros and full scan.

![Routed layout](doc/images/midleton_me_routed.png)

The block is **signed off**: run 24 at commit eef852a, from a clean clone
with an empty build folder, passed every check of `make signoff` except
`record`, whose figures had moved with the last RTL change, and run 25 on the
same build ended SIGNOFF PASS and recorded them. Every own script of
`make signoff` passed. `signoff/pending` is empty. The outline is frozen at
`LANES` = 34 (see `doc/specification.rst`). The hand-off views come from the
same build by `make handoff` (see `doc/integration.rst`).

## Targets and results

Figures come from the runs named in `runs/README.rst`, at the commit given.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 0.937 ns, 3% uncertainty, 5% OCV | setup slack +100.1 ps (sign-off, extracted) | run 25, eef852a |
| Hold, fast corner | 8 ps uncertainty | hold slack +2.7 ps (shift mode, `fabric_rst_n` into its synchronizer); +9.1 ps in functional mode | run 25, eef852a |
| Port budgets | as the specification gives, scan ports 40% in functional mode | met in both modes at every corner | run 25, eef852a |
| Throughput | at most 128 cycles a block | 96 cycles a block (bench `workload`) | run 25, eef852a |
| Timing at placement | within 5% of the period | worst slack -3.5 ps (ideal clocks) | run 12, 9ad08ee |
| Left-neighbour loop | at most 16 cycles | 13 cycles (`STATUS.LOOP_MAX`) | bench, fab7b4e |
| Placed instances | about 48,000 | 48,686 at `LANES` = 34, 3,367 of them hold buffers | run 25, eef852a |
| Die area | at most 53,789 um2 | 53,788.9 um2 (283.043 x 190.038 um) | run 25, eef852a |
| Cell list | no off-list instance | 0 of 48,686 | run 25, eef852a |
| SLVT share | at most 32% | 5.32% | run 25, eef852a |
| Starting utilization | 46% in a 3:2 core | 47.4% at the floorplan, core 278.96 x 185.76 um (1.502:1), frozen | run 25, eef852a |
| Routing layers | signals M1 to M7, supply M8 and M9 | held by the floorplan check and sign-off | run 25, eef852a |
| Static IR drop | 2.5% per rail at the bump feeds | 1.98% VDD, 1.19% VSS | run 25, eef852a |
| Power | recorded | 87.3 mW at TT, 65.3 mW of it in the SRAMs | run 25, eef852a |
| DRC and LVS | clean | 0 DRC violations in the sampled windows, LVS clean | run 25, eef852a |
| Coverage and mutants | 90% lines and branches | 100% and 100%; mutants 100% and 95% (control) on the default draw; other draws 100% and 95% (seed 1), 86.7% and 90% (seed 2), 86.7% and 80% (seed 3) | run 25, eef852a; runs 16 to 18 |

## Margins and open items

- DRC runs the deck on 116 of the die's 580 windows of 10 um. Two further
  draws of other windows were also clean (`runs/09_rebuild.rst`), but about
  half the die has not been checked by the deck.
- 36,102 markers fall in 16 rules that stock blocks break too, which the
  sign-off command reports without judging them.
- The SRAMs have a typical view only, used at every corner with twice the
  cell derate. Timing and power figures through them are estimates.
- Mutants that no test catches stay listed with their reasons in
  `runs/10_mutant_draws.rst`. They are latencies that the specification leaves
  free, reset values that are overwritten before use, and polarities that an
  edge detector cancels. The reasons rest on reading the RTL and none is
  proved.
- Margins: hold +2.7 ps at FF at the reset ports in shift mode and
  +9.1 ps inside the block in functional mode. A chip-level flat run may
  read hold inside the block 4 to 6 ps worse. Static IR drop leaves
  0.52% of the 2.5% on VDD and 1.31% on VSS for the chip level.
- Hold repair leaves 3,367 hold buffers, against about 1,500 planned.
  Their classes and what a fix would gain are in `runs/12_hold_buffers.rst`.

