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

Release 1.4 adds the sticky read framing error `STATUS.rd_frame_err` and
the metal revision `ID[7:0]` = 0x01 (`ID` reads 0x5C520101) as a metal-only
change of release 1.3's routed top: patches in `eco/release-1.4/`, a
scripted edit that connects 28 of release 1.3's spare cells, routing of the
55 changed nets alone on M1 to M5 with every other wire held, and the
configuration `signoff/tuberose_scr_metal.toml`. Every cell, its place and
master, the fill, the pins and the outline are release 1.3's, and the tile
is release 1.3's spare tile. It takes its figures from commit `bda7bc5`
(run R-bda7bc5, record Release 1.4): `make signoff` on a clean checkout
rebuilt releases 1.1 to 1.4 and gave SIGNOFF PASS with `--release` for the
spare tile and release 1.4's top, and every own check of release 1.4
passed, the clock arrival change of existing registers at 1.26 ps against
the change's own 2 ps. The masks that change are M1, V1, M2, V2, M3, V3,
M4, V4 and M5. Commit `6da045c` gives the constraints' cut of hold between
`clk` and `hclk` a reason for each mode, among them the rule that a capture
cycle pulses one of the two clocks (Tuberose-SCR integration, section
Test). The layouts are unchanged, and a clean `make signoff` of that commit
passed again with the same figures (run R-6da045c, record Capture between
the clocks).

![Release 1.4's top with the used spare cells marked](runs/tuberose_scr_metal.png)

Release 1.2 adds the `SEED_CTRL` register, which makes every chunk be
written with one chosen candidate, as a functional change of release 1.1's
routed top: patches in `eco/` to a copy of the sources, a scripted edit of
the signed-off database, and a sign-off configuration of its own
(`signoff/tuberose_scr_eco.toml`). Outline, pins, tiles and every kept cell
are release 1.1's. It takes its figures from commit `1c64f7d` (run
R-1c64f7d, record Release 1.2 change): a clean checkout of it was taken
through `make signoff`, which rebuilt release 1.1 and its change and gave
SIGNOFF PASS for the tile, release 1.1's top and the change (the last with
`--release`), with every own check passed on both tops, and `make handoff`
wrote release 1.2's views beside release 1.1's. The change added 143 cells
(25 flops), removed 18 that drove nothing, moved and resized none of release
1.1, and routed 874 of the 42,067 signal nets again.

Release 1.3 makes capture between shifts a mode of the sign-off and adds
spare cells to both levels, as a base-layer change of release 1.1's routed
tile and release 1.2's routed top (configurations
`signoff/scr_tile_spare.toml` and `signoff/tuberose_scr_spare.toml`). A
patch of the reset controller in `eco/release-1.3/` holds the core reset
synchronizer's input high in test mode, so capture passes hold within each
clock with every clock arrival where release 1.2 had it. Pins, outline,
placement and the function in function mode are release 1.2's. It takes its figures from commit
`c19f961` (run R-c19f961, record Release 1.3): `make signoff` on a clean checkout
rebuilt releases 1.1, 1.2 and 1.3 and gave SIGNOFF PASS for all five
configurations, the two of release 1.3 with `--release`, and every own check
passed but one: the top's spare gates move some clock arrivals by up to
3.14 ps against the change's own 2 ps (see Open work). `make handoff`, with
the hand-over script of commit `1a7a495`, wrote release 1.3's views in
`build/handoff/release-1.3/`. The change added 666
cells at the top (640 spares) and 128 in the tile, moved none, and routed
1,245 and 66 signal nets again.

Release 1.1 takes its figures from commit `518684c` (run R-518684c). A
clean checkout of it was taken through `make signoff` in one invocation:
both levels to GDS with the ECO stage, SIGNOFF PASS from the sign-off
command at both levels with the lock and record checks, and every own check
passed. `make handoff` then built every hand-over view of both levels on
the same checkout, and `signoff run --release` gave SIGNOFF PASS at both levels
(record Release 1.1 sign-off). Release 1.1 took back power and repeaters at
their causes, with function, outline, ports and every target of release 1.0
unchanged (record Recovery). The pins keep their sides, layers and groups,
but the flow places them from the cells' placement, and most moved along
their spans (up to 45 um), so the chip must take release 1.1's LEF. Three of its own aims were not
reached and stand in tb/pending: 30% fewer repeaters at the top (4.8%
fewer), 10% less standard-cell power at full write (5.3% less), and at most
67% east-west usage in every band zone (68.2%, 69.5% and 69.5%).

| Release | Commit of its figures | Record |
|---|---|---|
| 1.0 | `5d9f2b6` | Release 1.0 sign-off |
| 1.1 | `518684c` | Release 1.1 sign-off, Recovery |
| 1.2 | `1c64f7d` | Release 1.2 change |
| 1.3 | `c19f961` | Release 1.3, Release 1.3 first pass |
| 1.4 | `bda7bc5` | Release 1.4 |

Each release builds from its commit with `make signoff` and `make handoff`
(release 1.4's hand-over with the make rules of commit `a27eac8`, which
change nothing else; see record Release 1.4).
Release 1.2's commit also builds release 1.1, from which its change starts,
release 1.3's builds releases 1.1 and 1.2, and release 1.4's builds
releases 1.1 to 1.3. From release 1.4 on, `make signoff` signs off the
current release alone (the spare tile and release 1.4's top, both with
`--release`, and release 1.4's own checks) and `make handoff` hands it
over; `make signoff-earlier` and `make handoff-earlier`, run after them on
the same build, sign off and hand over releases 1.1 to 1.3 as before.

## Targets and results

Figures come from the clean build of commit `bda7bc5` (run R-bda7bc5,
record Release 1.4): the top's from release 1.4's top, with release 1.3's
figure of run R-c19f961 in parentheses where it differs, and the tile's
from release 1.3's spare tile, which release 1.4 keeps and whose timing
equals release 1.1's. Testbench figures come from the sign-off bench of the
run, and power from the own power check. Rows of release 1.3's change keep
its figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Write throughput | at least 64 cells a cycle | 64 | sign-off bench, `+test=workload` |
| Read throughput | 64 cells a cycle | 64 | sign-off bench, `+test=read` |
| Write latency, last beat in to first beat out | at most 20 cycles | 18 | sign-off bench, `+test=workload` |
| Read latency | at most 6 cycles | 4 | sign-off bench, `+test=read` |
| `wr_in_tready` after `rst_n` rises | at most 48 core cycles | 21 to 24 | four-state reset simulation, routed netlist |
| Tile setup and hold slack | at least 0 | +41.5 ps at SS, +9.3 ps at FF, capture included | tile sign-off |
| Top setup and hold slack | at least 0 | +7.7 ps at SS (`rst_n` to the synchronizer), +13.2 ps at FF, capture included | sign-off of release 1.4 |
| Flat timing of both levels | at least 0 | function setup +4.6 ps (`rst_n`), hold +9.4 ps; capture setup +655.6 ps (+791.5), hold +9.4 ps within each clock (release 1.2: -57.6 ps), hold between `clk` and `hclk` not timed in capture, where one clock is pulsed a capture cycle | own checks `flat-timing`, `capture-timing` |
| Tile insertion delay | at most 350 ps | 250.6 ps | own check `clock-skew` |
| Block insertion delay | at most 595 ps | 537.6 ps (525.3), the status copy | own check `clock-skew` |
| Skew over the block | at most 100 ps | 75.9 ps (63.6), the status copy | own check `clock-skew` |
| Port registers from their level's mean arrival | at most 30 ps | top 28.4 ps, tiles 10.0 ps; sign-off 27.6 ps and 9.2 ps | own check `clock-skew`, sign-off `clocks` |
| Static IR drop at the write power | top 1.8%, tile 0.6% (3% at 1.25 times that power, shared) | top 1.52%, tile 0.19% | sign-off `ir` (memories counted at view plus rule power) |
| Idle standard-cell power | at most 15% of full write | 3.2% | own check `power-ratios` |
| Full-rate read power | at most 25% of full write | 11.9% | own check `power-ratios` |
| Full write power | reported | 122.6 mW (standard cells 108.6, memories 14.0 by the rule), 160.0 mW in the sign-off | own check `power-ratios`; the sign-off's figure adds the memories' view power to the rule |
| Flops behind clock gates | at least 90% at each level | tile 99.3%, top 95.8% | own check `shares`, spares counted apart |
| SLVT share | at most 35% at each level | tile 2.5%, top 9.2% | own check `shares` |
| Tile utilization at start | 52% | 52.0% | own check `tile-utilization` |
| Die area | tile at most 3,777 um2, top at most 87,572 um2 | 3,776.9 and 87,571.1 um2 | sign-off `goals` |
| SRAM enables only on access | every macro, netlist simulation | 12 of 12 | own check `sram-enables` |
| Control outputs known after each reset | none unknown | none unknown | own check `reset-four-state` |
| Scan chains shift | every chain | 24 of 24 (tiles 2 each, top 8, whose clk chains hold 691 to 703 flops and hclk chain 133, the four new flops included) | own check `scan-shift-top` |
| Capture in test mode | the synchronizer's first stage loads 1 with `rst_n` low | 1 (release 1.2: 0) | own check `scan-capture-top` |
| East-west track usage per band zone | under 70% | 68.2%, 69.5%, 69.5% in release 1.1's placed top; release 1.3 adds 2, 4 and 2 nets across their worst cuts (release 1.2: 12, 11 and 8) against margins of 60, 15 and 14; release 1.4 adds 1, 0 and 0 against release 1.3, at most 2 | own checks `route-check-top`, `spare-zone-crossings`, `metal-zone-crossings` |
| Floorplan of the top | every item | 10 of 10 on release 1.4's final DEF, the 28 used spares as design cells, with an ECO's chain tolerance of 2% (9 of 9 on release 1.1's placed top) | own checks `floorplan-check-top`, `metal-floorplan-check-top` |
| Coverage of lines and branches | at least 90% | 99.5% and 98.2% on release 1.4's patched RTL | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control logic | top 27 of 30 and 20 of 20 on release 1.4's patched RTL (28 and 20 on release 1.1's), tile 28 of 30 and 17 of 20 | sign-off `mutants` |
| Cells | at most 1.5 times the planned 44,000 (tile) and 32,000 (top) of the sign-off limits; the specification estimates 22,000 and 16,000 | synthesized 10,433 (tile) and 16,567 (top, 16,551); placed 39,247 at the top, as in release 1.3 | sign-off `size` and `placement` |
| Cells release 1.3 added | tile at most 250, top at most 800 | tile 128 (spares), top 666 (640 spares, 3 of the capture fix, 23 from repair) | sign-off `frozen`, goal of the change |
| Cells moved by release 1.3 | at most 20 at each level, each listed | 0 at both levels; at the top the first stage resized to SLVT and 44 swept buffers listed | sign-off `frozen`, goal of the change |
| Nets release 1.3 routed again | at most 3% of the signal nets: tile 436, top 1,265 | tile 66, top 1,245 | sign-off `frozen`, goal of the change |
| Spare cells within reach of every register | tile 15 um, top 25 um | 13.4 and 18.4 um | spare edit reports |
| Clock arrival change of existing registers | at most 2 ps at every corner | tile 1.05 ps; top 3.14 ps at SS, 1.89 ps at FF, missed (see Open work) | own check `spare-clock-change` |
| Cells release 1.4 added, removed, moved and resized | 0 each | 0 each; 28 spares used, 612 left at the top and 128 in the tile | sign-off `frozen`, goals of the change |
| Nets release 1.4 routed again | at most 100, each listed | 55, equal to the edit's list (24 new, 31 with changed pins), each listed with its reason in the record | sign-off `frozen`, goal of the change |
| Masks release 1.4 changes | as few as the change allows | M1, V1, M2, V2, M3, V3, M4, V4, M5; V5 to M9 kept | `layout_changes.txt`, sign-off `frozen` layers |
| Clock arrival change by release 1.4 | at most 2 ps at every corner, both clocks | 1.26 ps at SS, 0.66 ps at FF (attempts at 5.71, 3.31 and 2.07 ps before it) | own check `metal-clock-change` |
| Read framing status and `ID` | as the specification's section Read framing status | every bench case passes on the patched RTL and on the synthesized and final netlists | sign-off `bench` and `gatesim` (`+test=read+read_status`, `+test=model+read_status_rounds`, `+test=registers`) |
| Seed override | every chunk forced when `SEED_CTRL.force` is set, from its own context bank | the six seed cases pass on the patched RTL and on the synthesized and final netlists | sign-off `bench` and `gatesim` |

The RTL's logic in `rtl/` has not changed since commit `dda8745`: commit
`659c18e` added an assertion of the tile clock gate rule. Release 1.2's RTL
is `rtl/` with `eco/rtl.patch` applied, and its testbench `tb/` with
`eco/bench.patch`. The top's synthesized
netlist of release 1.1 has 62 cells more than release 1.0's with the same
settings and the same 4,964 flops, because synthesis times the tiles by
their new timing views. Placed cells are every cell of the routed level but
taps, end caps, fillers, decaps, memories and tiles. The die outline is
418.5 um by 209.25 um, with the tiles 93.258 um by 40.5 um each.

## Building and testing

The test command is `make check`. It runs the model's tests, the lock
comparison (the configurations of releases 1.3 and 1.4 included), the testbench of both levels of release 1.1 and of the patched
sources of releases 1.2 to 1.4 through the `signoff` command (with coverage
for releases 1.2 to 1.4, and mutants for releases 1.2 and 1.4; release
1.4's sources hold release 1.3's patch, so release 1.3's mutant run was
left out of CI to keep its time, and runs in `make signoff-earlier`), the
tile's flow through global placement, the equivalence check of that
netlist against the RTL, the early constraint checks of both levels, the
floorplan target check and the tile's scan shift. CI calls it from
`.ci/run`.

| Target | What it does |
|---|---|
| `make synth-tile`, `make synth-top` | synthesis of each level |
| `make place-tile`, `make tile` | the tile through placement, or to GDS |
| `make tile-views` | the tile's LEF and Liberty, one corner a session |
| `make place-top`, `make top` | the top through detailed placement, or to GDS |
| `make top-views` | the top's hand-off views: GDS, LEF, netlist, SPEF, SDC by mode, Liberty by corner |
| `make handoff` | after `make signoff`: release 1.4's top handed over in `build/handoff/release-1.4/` (the views, LVS netlist, constraints that stand alone and their comparison with the project's own, pin order and power reports, with the used and the remaining spares and the masks that change; the tile's files are release 1.3's); `make metal-handoff` is the same |
| `make handoff-earlier` | after `make signoff-earlier`: both levels of release 1.1 in `build/handoff/`, release 1.2's in `build/handoff/tuberose_scr-1.2/`, and release 1.3's in `build/handoff/release-1.3/` with the capture constraints and the spare cell lists |
| `make eq-tile` | equivalence of the placed tile with its RTL |
| `make eco-tile`, `make eco-top` | each level through its ECO stage on the routed database (part of `make tile` and `make top`) |
| `make floorplan-check-top`, `make route-check-top` | floorplan targets of the placed top, east-west usage of the band zones at a first global route |
| `make zone-usage` | cells of the top by the step that added them, and the buses across each band zone |
| `make repeater-census` | buffers and inverters of both routed levels by net class and by the step that inserted them, and the block's power by level and group |
| `make power-reports` | power of the idle, read and write workloads at both levels, as text in `build/power/` |
| `make eco-sources`, `make eco-synth` | release 1.1's sources copied and patched with `eco/*.patch`, and the patched top synthesized |
| `make eco-top` | release 1.2: the changed registers' cones found, the routed top of release 1.1 edited, repaired and routed, fill and final steps |
| `make eco-own-checks`, `make eco-paths` | the own checks on the changed top, and the slack of the registers that the change touched on both layouts |
| `make capture-checks` | after `make signoff`, capture between shifts timed flat on the routed tops of releases 1.1 and 1.2 (`make capture-timing` and `make eco-check-capture-timing` take one each); it fails at one endpoint, see Open work |
| `make spare-sources`, `make spare-synth` | release 1.2's patched sources patched again with `eco/release-1.3/*.patch`, and that top synthesized |
| `make spare-tile`, `make spare-tile-views` | release 1.3's tile: spare cells in release 1.1's routed tile, routed, filled and finished, and its views |
| `make spare-top` | release 1.3's top: capture fix, restitch of release 1.2's flops and spare cells on release 1.2's routed top, repair and routing, fill and final steps |
| `make spare-own-checks` | the own checks on release 1.3's top with the spare tile, capture timing, the netlist capture case (`scan-capture-top`) and the clock-arrival change included (`make spare-check-NAME` runs one) |
| `make metal-sources`, `make metal-synth` | release 1.3's patched sources patched again with `eco/release-1.4/*.patch`, and that top synthesized |
| `make metal-top` | release 1.4's top: the room of each spare cluster, the edit on release 1.3's final database with the new flops' pre-route timing, the changed nets routed with every other wire held, finishing and GDS without fill, and the layout comparison with release 1.3 (`make metal-edit`, `make metal-route` stop earlier) |
| `make metal-pictures` | the picture of release 1.4's top with the used spares marked |
| `make metal-frozen-trial` | a one-net trial edit with a wire on M6, which the frozen check of release 1.4's configuration must fail on that layer alone |
| `make metal-check-clock-crossing`, `make spare-check-clock-crossing` | after `make signoff` and `make signoff-earlier`: a report of the paths between `clk` and `hclk` on the routed top of release 1.4 or 1.3 in capture and shift, under each mode's constraints and with the hold cut between the clocks taken out |
| `make metal-own-checks` | the own checks on release 1.4's top with the used spares counted as design cells (`make metal-check-NAME` runs one) |
| `make signoff` | releases 1.1 to 1.4 built from a clean checkout, then `signoff run --release` for the spare tile and release 1.4's top, and release 1.4's own checks |
| `make signoff-earlier` | after `make signoff` on the same build: the sign-off runs and own checks of releases 1.1 to 1.3, as they were signed off |
| `make signoff-record-NAME` | a whole sign-off run of `signoff/NAME.toml` with `--record`, which writes its figures to `runs/signoff.csv` for the release run's record check |

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Verilator,
OpenROAD, ImageMagick for scaling pictures, and the synthesis, layout,
simulation and equivalence tools named in tools/README.rst. Build results go
to `build/`.

## Release 1.0 and the hand-off views

`make handoff-earlier`, after `make signoff-earlier`, writes one folder
for each level of releases 1.1 to 1.3 under `build/handoff/` (from release
1.4 on, `make handoff` writes the current release's folder alone, after
`make signoff`): GDS (the top's with the tile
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
| `eco/` | release 1.2's RTL and testbench patches and its design description, release 1.3's reset controller patch and design description in `eco/release-1.3/`, and release 1.4's RTL and bench patches and design description in `eco/release-1.4/` |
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

- Weaknesses of release 1.4's edit, found on the way and not fixed: the
  room of a cluster counts M3 tracks across its cells only, not the access
  to each pin on M1 and M2; the `hclk` leaf is chosen by the straight
  distance from the buffer to the leaf's wire, which the routed stub
  exceeded three times over among the held wires on the third attempt;
  the frozen trial and the edit name nets and registers of release 1.3's netlist (`_00255_`,
  `net27531`) that a new synthesis would rename.
- In release 1.4, shift and capture setup at the top fall to +665.3 ps
  (release 1.3: +794.2 ps) and the flat capture setup to +655.6 ps
  (+791.5 ps), on the new path from the status copy (`clk`) to the `hclk`
  copy beside it, which loses the two clocks' insertion difference (record
  Release 1.4).
- Release 1.3's spare gates move the clock arrival of 28 read-path output
  registers at the top by up to 3.14 ps at SS (1.89 ps at FF) on the final
  extraction, against the change's own limit of 2 ps, so the own check
  `spare-clock-change` fails in `make signoff-earlier`. Three spare gates hang on
  one net above the leaves, whose estimates gave 0.37 ps each. Four attempts
  (5.49, 3.55, 3.14 and 6.82 ps) missed it, and the best layout was
  released (record Release 1.3). The tile moves its registers by 1.05 ps.
- Releases 1.3 and 1.4 pass capture. Capture is timed for patterns that
  pulse `clk` or `hclk` in a capture cycle, never both, as the integration
  notes require. Hold between the two clocks is not timed there. If both
  clocks were pulsed at one edge, the 28 `clk` registers that take data
  from `hclk` would miss hold by up to 302.4 ps at SS and 199.7 ps at FF
  (record Capture between the clocks). Releases 1.1 and 1.2 are unchanged
  and still miss capture hold at one endpoint, see below.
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
- Capture between shifts misses hold by 57.5 ps on release 1.1's top and
  57.6 ps on release 1.2's at one endpoint: `rst_n` to the first stage of
  the core reset synchronizer, whose clock comes 66.5 ps after the mean
  arrival that the port budget counts from (`make capture-timing`, run
  R-15debbf, record Release 1.2 rebuilt, and capture timing). Release 1.3
  fixes it; patterns for the earlier releases keep `rst_n` steady for 60 ps
  after a capture edge or mask that flop.
- Three aims of release 1.1 were missed and stand in tb/pending with their
  best figures (record Recovery), each after three attempts. The top has
  25,393 buffers and inverters outside its clock trees against 26,679 in
  release 1.0, where 30% fewer were aimed at. Placements without the
  placer's own repair had up to 5,082 fewer (counted by cell name), but
  their clock trees left the limits of skew or port registers, or a band
  zone over 70%. Standard-cell power at full write is 108.0 mW against 114.0
  mW, where 102.6 mW was aimed at. The band zones use 68.2%, 69.5% and 69.5%
  of their east-west tracks against an aim of 67%, and the own check's limit
  of 70% is met with 0.5 points in hand. A planned buffer a bit for the
  chunk data and M5 kept off the chunk buffers' pin edges brought the chunk
  zone to 66.7% to 67.9%, but the neighbor-state zones moved only within the
  three points by which any change of placement moves them. At their worst
  cuts about 1,800 signals cross 3,349 tracks, 53% to 54% before any via
  stack, and the record names what would lower that.
- The pins are not held at fixed positions from one release to the next
  (record Release 1.1 sign-off). Releases 1.2 and 1.3 keep release 1.1's
  pins, pin order and outline, which their frozen checks hold.
- In release 1.3 the flat setup slack of the function mode falls to
  +4.6 ps (release 1.2: +13.4 ps), at the same bound of `rst_n`, now
  through the buffer and OR2 of the capture fix into the synchronizer's
  first stage (record Release 1.3).
- Weaknesses of release 1.3's own checks, found on the way and not fixed:
  the repeater census reads no input driver, so it cannot see an untied
  input of a spare buffer or inverter; the timer drops the A to Y arc of
  XOR2xp5 at the fast corner, so a change that uses a spare XOR2 through A
  is untimed there; the restitch and the netlist capture case find the
  synchronizer's first stage by its name; the capture case tells inverting
  repeaters by their cell names; and no test fails if the clock-feed rule
  stops asking that the gate the feed reaches be a spare cell.
- In the mutant run of release 1.2's patched RTL, mutant 107 (the snapshot
  load stuck at 1 for the new index alone) survived until the registers run
  got a case for it. Mutants 0 (a term of the skid buffer's admission
  inverted, which adds only neighbor-state reads that nothing uses) and 11
  (a bit of `rd_out_tuser` inverted while `rd_out_tvalid` is low) change no
  output that the interface description fixes, and were argued rather than
  killed (record Release 1.2 change).
- Flat setup slack fell from +18.1 to +13.5 ps. The worst path is the
  reset bound of `rst_n`, which counts from the mean clock arrival, and the
  release's tree arrives later than release 1.0's. Its port buffer is now
  an SLVT cell (record Recovery).
- The sign-off's power and IR current count each memory's view power
  (37.0 mW in all) on top of the specification's rule; the own power check
  takes the rule alone (record Power).
- The memories' timing views are typical only, so every path through an
  SRAM, and the memory power and IR drop, are estimates.
- The LVS netlists of the hand-over are not compared with the GDS here.
