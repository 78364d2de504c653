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

Both levels are routed to GDS with their hand-off views, and each passes a
whole run of the `signoff` command (SIGNOFF PASS on commit `8d11499`, records
Tile sign-off and Top sign-off in runs/). The design is **not signed off**,
because four of the project's own targets are missed: the skew of the top's
port registers, the flat timing of `rst_n`, the east-west track usage of
three band zones and the orientation of three neighbor-state macros
(signoff/pending and Open work below).

## Targets and results

Layout and own-check figures come from the routed design of commit
`dda8745`, which commit `f9b8760` (constraints of the scan shift mode only)
rebuilds unchanged. Sign-off figures come from the whole runs recorded in
runs/ (Tile sign-off, Top sign-off) and runs/signoff.csv, and testbench
figures from the sign-off bench of the same runs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Write throughput | at least 32 cells a cycle (64 planned) | 64 | sign-off bench, `+test=workload` |
| Read throughput | 64 cells a cycle | 64 | sign-off bench, `+test=read` |
| Write latency, last beat in to first beat out | at most 20 cycles | 18 | sign-off bench, `+test=workload` |
| Read latency | at most 6 cycles | 4 | sign-off bench, `+test=read` |
| `wr_in_tready` after `rst_n` rises | at most 48 core cycles | 21 to 24 | four-state reset simulation, routed netlist |
| Tile setup and hold slack | at least 0 | +37.6 ps at SS, +6.5 ps at FF | tile sign-off |
| Top setup and hold slack | at least 0 | +28.2 ps at SS, +6.7 ps at FF | top sign-off |
| Flat timing of both levels | at least 0 | -5.7 ps (only `rst_n`), hold +4.3 ps | own check `flat-timing` |
| Tile insertion delay | at most 350 ps | 246.6 ps | own check `clock-skew` |
| Block insertion delay | at most 595 ps | 501.4 ps | own check `clock-skew` |
| Skew over the block | at most 100 ps | 95.9 ps | own check `clock-skew` |
| Port registers from their level's mean arrival | at most 30 ps | top 45.3 ps, tiles 6.5 ps | own check `clock-skew` |
| Static IR drop at the write power | top 1.8%, tile 0.6% (3% at 1.25 times that power, shared) | top 1.52%, tile 0.18% at the sign-off's 163.4 mW; at 1.25 times the settled write at most 1.90% and 0.22%, 2.10% together | sign-off `ir`, scaled in record Power |
| Idle standard-cell power | at most 15% of full write | 2.8% | own check `power-ratios` |
| Full-rate read power | at most 25% of full write | 11.1% | own check `power-ratios` |
| Full write power | reported | 126.0 mW (standard cells 112.0, memories 14.0 by the specification's rule), 10.15 mW in each tile | own check `power-ratios`, record Power |
| Flops behind clock gates | at least 90% at each level | tile 99.3%, top 95.8% | own check `shares` |
| SLVT share | at most 35% at each level | tile 3.1%, top 11.2% | own check `shares` |
| Tile utilization at start | 52% | 52.0% | own check `tile-utilization` |
| SRAM enables only on access | every macro, netlist simulation | 12 of 12, all twelve bench runs | own check `sram-enables` |
| Control outputs known after each reset | none unknown | none unknown | own check `reset-four-state` |
| Scan chains shift | every chain | 24 of 24 (tiles 2 each, top 8) | own check `scan-shift-top` |
| East-west track usage per band zone | under 70% | up to 85.8% | route check of the placed top |
| Coverage of lines and branches | at least 90% | 99.5% and 98.1% | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control logic | top 28 of 30 and 20 of 20, tile 28 of 30 and 17 of 20 | sign-off `mutants` |
| Cells | tile 44,000 and top 32,000 planned in the limits | 10,433 and 16,451 synthesized, top 42,746 placed | sign-off `size`, flow report |

The RTL no longer needs to change as of commit `dda8745`: later RTL changes
need a reason from a report, a review or a failing test. At 52% utilization
in the tiles the die outline is 418.5 um by 209.25 um, 87,571 um2, with the
tiles 93.258 um by 40.5 um each.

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
| `make eco-tile`, `make eco-top` | a level through its ECO step after routing, which `make tile` and `make top` include |
| `make top-views` | the top's hand-off views: GDS, LEF, netlist, SPEF, SDC by mode, Liberty by corner |
| `make handoff` | both levels handed over in `build/handoff/`: the views, LVS netlists, constraints that stand alone and their comparison with the project's own, pin orders and power reports |
| `make eq-tile` | equivalence of the placed tile with its RTL |
| `make power-reports` | power of the idle, read and write workloads at both levels, as text in `build/power/` |
| `make signoff` | both levels from a clean checkout to GDS and views, `signoff run` at each level, and the own checks on the routed design |

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Verilator,
OpenROAD, ImageMagick for scaling pictures, and the synthesis, layout,
simulation and equivalence tools named in tools/README.rst. Build results go
to `build/`.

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
| `signoff/` | sign-off configuration of both levels, locked limits, pending list |
| `scripts/` | generators and the own checks' judges |
| `runs/` | run table, records and layout pictures |

## Open work

- The tile's ECO puts hold buffers on its input paths, and its slow view
  then asks up to 33 ps more setup at the inputs. The top built again from
  those views (commit `fc0b945`) misses setup at SS by 40.6 ps after
  routing and by 16.0 ps after its own ECO, on the bound of `rst_n` and on
  hub data into `u_tile_7`, so its ECO step fails (record Routed ECO).
  `make top`, and with it `make signoff`, stops there until that is closed.
- Port registers of the top reach 45.3 ps from the mean clock arrival
  against 30 ps. The tree builder leaves the west input registers early.
- In one timing graph of both levels, `rst_n` misses its 1 ns bound by
  5.7 ps, because the tiles' flops move the mean clock arrival that its
  input budget counts from.
- The first global route of the placed top uses up to 85.8% of the
  horizontal tracks in the western neighbor-state zone, 78.1% in the chunk
  buffer zone and 72.0% in the eastern neighbor-state zone, against 70%.
  Routing itself is clean.
- The floorplan check of the placed top finds neighbor-state macros 0, 2
  and 7 facing away from most of their logic, since each pair stands back to
  back.
- Seven surviving mutants were argued unreachable from the top's ports
  rather than killed: tile 12 (bit 12 of a partial level count, which never
  exceeds 4,080), tile 24, 105 and 107 (settings sampled on every cycle,
  which the hub holds for 64 cycles), tile 104 (`sum_valid` without its
  reset, cleared within the 8-cycle minimum reset), top 10 (a `rd_out_tuser`
  bit inverted only while TVALID is low) and top 14 (tile clocks left
  running, which changes only power).
- The memories' timing views are typical only, so every path through an
  SRAM, and the memory power and IR drop, are estimates.
- signoff/pending lists every open item with its figure.
