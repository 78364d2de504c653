# Tuberose-SCR

Tuberose-SCR is the guided NAND write randomizer of a PCIe SSD controller,
built in ASAP7 for a 1.0 GHz core clock. Each 64-beat chunk of write data is
scrambled with eight candidate seeds in parallel, eight hardened scoring tiles
(`scr_tile`) score each candidate for histogram imbalance and high-low-high
patterns along the wordline and the bitline, and the top (`tuberose_scr`)
writes the cheapest candidate back with its seed index in the spare-area tag.
Reads are descrambled at one beat a cycle. The top owns all twelve SRAMs, the
streams, the seed selection and the AHB-Lite registers.

![Routed top with its eight tiles](runs/tuberose_scr_routed.png)

Release 1.0 (tag `v1.0`) takes its figures from commit `5d9f2b6`, whose
layout the later commits leave unchanged. A clean checkout of it was taken
through `make signoff` in one invocation: both levels to GDS with the ECO
stage, SIGNOFF PASS from the sign-off command at both levels, and every own
check passed. `make handoff` then built every hand-over view of both
levels on the same checkout, and `signoff run --release` gave SIGNOFF PASS
at both levels (record Release sign-off). No item is pending, so the
project keeps no signoff/pending file.

## Targets and results

Figures come from the clean build of commit `5d9f2b6` (record Release
sign-off), testbench figures from the sign-off bench of the same run, and
power from the own power check of that run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Write throughput | at least 64 cells a cycle | 64 | sign-off bench, `+test=workload` |
| Read throughput | 64 cells a cycle | 64 | sign-off bench, `+test=read` |
| Write latency, last beat in to first beat out | at most 20 cycles | 18 | sign-off bench, `+test=workload` |
| Read latency | at most 6 cycles | 4 | sign-off bench, `+test=read` |
| `wr_in_tready` after `rst_n` rises | at most 48 core cycles | 21 to 24 | four-state reset simulation, routed netlist |
| Tile setup and hold slack | at least 0 | +37.6 ps at SS, +6.5 ps at FF | tile sign-off |
| Top setup and hold slack | at least 0 | +12.3 ps at SS, +12.2 ps at FF | top sign-off |
| Flat timing of both levels | at least 0 | setup +18.1 ps, hold +1.6 ps | own check `flat-timing` |
| Tile insertion delay | at most 350 ps | 246.5 ps | own check `clock-skew` |
| Block insertion delay | at most 595 ps | 524.1 ps | own check `clock-skew` |
| Skew over the block | at most 100 ps | 73.4 ps | own check `clock-skew` |
| Port registers from their level's mean arrival | at most 30 ps | top 29.2 ps, tiles 6.5 ps | own check `clock-skew` |
| Static IR drop at the write power | top 1.8%, tile 0.6% (3% at 1.25 times that power, shared) | top 1.46%, tile 0.18% | sign-off `ir` (memories counted at view plus rule power) |
| Idle standard-cell power | at most 15% of full write | 2.7% | own check `power-ratios` |
| Full-rate read power | at most 25% of full write | 11.1% | own check `power-ratios` |
| Full write power | reported | 128.0 mW (standard cells 114.0, memories 14.0 by the rule), 165.4 mW in the sign-off | own check `power-ratios`; the sign-off's figure adds the memories' view power to the rule |
| Flops behind clock gates | at least 90% at each level | tile 99.3%, top 95.8% | own check `shares` |
| SLVT share | at most 35% at each level | tile 3.1%, top 8.1% | own check `shares` |
| Tile utilization at start | 52% | 52.0% | own check `tile-utilization` |
| Die area | tile at most 3,777 um2, top at most 87,572 um2 | 3,776.9 and 87,571.1 um2 | sign-off `goals` |
| SRAM enables only on access | every macro, netlist simulation | 12 of 12 | own check `sram-enables` |
| Control outputs known after each reset | none unknown | none unknown | own check `reset-four-state` |
| Scan chains shift | every chain | 24 of 24 (tiles 2 each, top 8) | own check `scan-shift-top` |
| East-west track usage per band zone | under 70% | 66.9%, 68.5%, 69.9% (neighbor state west and east, chunk buffers) | own check `route-check-top` |
| Floorplan of the placed top | every item | 9 of 9, macros facing their logic | own check `floorplan-check-top` |
| Coverage of lines and branches | at least 90% | 99.5% and 98.1% | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control logic | top 28 of 30 and 20 of 20, tile 28 of 30 and 17 of 20 | sign-off `mutants` |
| Cells | tile 44,000 and top 32,000 in the specification's estimates | 10,433 and 16,451 synthesized; 39,830 placed at the top, 13,149 in each tile | sign-off `size`, flow report |

The RTL's logic has not changed since commit `dda8745`: commit `659c18e`
added an assertion of the tile clock gate rule, and the synthesized
netlists stayed the same byte for byte. The die outline is
418.5 um by 209.25 um, with the tiles 93.258 um by 40.5 um each.

## Building and testing

The test command is `make check`. It runs the model's tests, the lock
comparison, the testbench with coverage and mutants at both levels through
the `signoff` command, the tile's flow through global placement, the
equivalence check of that netlist against the RTL, the early constraint
checks of both levels, the floorplan target check and the tile's scan shift.
CI calls it from `.ci/run`.

| Target | What it does |
|---|---|
| `make synth-tile`, `make synth-top` | synthesis of each level |
| `make place-tile`, `make tile` | the tile through placement, or to GDS |
| `make tile-views` | the tile's LEF and Liberty, one corner a session |
| `make place-top`, `make top` | the top through detailed placement, or to GDS |
| `make top-views` | the top's hand-off views: GDS, LEF, netlist, SPEF, SDC by mode, Liberty by corner |
| `make handoff` | both levels handed over in `build/handoff/`: the views, LVS netlists, constraints that stand alone and their comparison with the project's own, pin orders and power reports |
| `make eq-tile` | equivalence of the placed tile with its RTL |
| `make eco-tile`, `make eco-top` | each level through its ECO stage on the routed database (part of `make tile` and `make top`) |
| `make floorplan-check-top`, `make route-check-top` | floorplan targets of the placed top, east-west usage of the band zones at a first global route |
| `make zone-usage` | cells of the top by the step that added them, and the buses across each band zone |
| `make power-reports` | power of the idle, read and write workloads at both levels, as text in `build/power/` |
| `make signoff` | both levels from a clean checkout to GDS and views, `signoff run` at each level, and the own checks on the routed design |

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Verilator,
OpenROAD, ImageMagick for scaling pictures, and the synthesis, layout,
simulation and equivalence tools named in tools/README.rst. Build results go
to `build/`.

## Release 1.0 and the hand-off views

`make handoff`, after `make signoff` or the layout targets, writes one
folder for each level under `build/handoff/`: GDS (the top's with the tile
merged under all eight instances; the kit's memories have no layout), LEF,
Liberty at the slow, typical and fast corners, the routed and the LVS
netlists, SPEF, SDC for each mode and kind of timing session (slow and fast together, or one corner alone) that sources nothing, the pin order and
the power reports. doc/integration.rst tells chip integration how to place,
connect, time and test the block. On the release build `make handoff`
built every view of both levels, and each standalone constraint file gave
the same worst slack as the project's constraints in a timer session of its
corners (record Hand-over).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the specification (plan.rst), the interface description, the design review table |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the SRAM models |
| `tb/` | the self-checking top-level testbench, the scan shift and netlist simulation benches |
| `model/` | the bit-exact reference model in Python |
| `tests/` | the model's tests, cases typed in from the specification, and the own checks' bad inputs |
| `constraints/` | SDC of each level by mode |
| `flow/` | flow settings and layout scripts of both levels, and the own checks' layout scripts |
| `tools/` | synthesis script, tool make includes and notes |
| `signoff/` | sign-off configuration of both levels and the locked limits |
| `scripts/` | generators and the own checks' judges |
| `runs/` | run table, records and layout pictures |

## Open work

- Six surviving mutants were argued unreachable from the top's ports
  rather than killed: tile 12 (bit 12 of a partial level count, which never
  exceeds 4,080), tile 24, 105 and 107 (settings sampled on every cycle,
  which the hub holds for 64 cycles), tile 104 (`sum_valid` without its
  reset, cleared within the 8-cycle minimum reset) and top 10 (a
  `rd_out_tuser` bit inverted only while TVALID is low).
- Top mutant 14 (tile clocks left running) also survives. A testbench
  check of the tile clock gate rule killed it, but it reached inside the
  design and the sign-off's design check refuses that, so it was taken out.
  The rule is now an assertion in the RTL, which fails on the mutant applied
  by hand, but the sign-off's mutant runs simulate the RTL without its
  assertions, so the mutant survives there (record Closure).
- The east-west usage of the chunk buffer zone is 69.9%, 0.1 points under
  its target, and a rebuild from another synthesis of the top read 70.2%
  in the eastern neighbor-state zone (record Closure).
- The sign-off's power and IR current count each memory's view power
  (37.0 mW in all) on top of the specification's rule; the own power check
  takes the rule alone (record Power).
- The memories' timing views are typical only, so every path through an
  SRAM, and the memory power and IR drop, are estimates.
